# The ECO top with the kit's density rules: run with --only drc while the
# global minima of the whole die are left to the chip (see xtc_top.toml)
include = "signoff/xtc_top_snapshot.toml"

[decks]
density = true
