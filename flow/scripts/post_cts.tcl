# Timing repair once the clock tree is built

# Port budgets count from the mean clock arrival at the registers, which
# the constraints can only find once the tree exists.  So the tree step
# skips its own repair, and the constraints are read again here first.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
