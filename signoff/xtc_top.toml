include = ["signoff/xtc_top.limits.toml", "signoff/xtc_top_power.toml", "signoff/xtc_top_settings.toml"]
design = "$design_file"
# Four partitions make the decks and extraction of the flat top long, so every time-out is doubled
patience = 2

[vars]
design_file = "design.json"
results = "build/pnr/xtc_top/results/ihp-sg13g2/xtc_top/base"
part = "build/pnr/xtc_part/results/ihp-sg13g2/xtc_part/base"

# The kit's density rules stay off here: with the active and metal fill every
# 800 um window passes, but Activ stays under its global minimum of 35% (the
# rows are full of filler cells, which carry no Activ, and no device layer may
# go over a cell), and that minimum counts over the whole chip, whose own
# fill must bring it up. signoff/xtc_top_density.toml runs the top with them.

[files]
synth = "build/syn/xtc_top/xtc_top.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"
