# The top with the kit's density rules: run with --only drc while the global
# minima of the whole die are left to the chip (see xtc_top.toml)
include = "signoff/xtc_top.toml"

[decks]
density = true
