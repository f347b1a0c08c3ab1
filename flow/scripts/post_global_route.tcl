# Design rules again after timing repair

# Timing repair at global route leaves some of its new buffers driving
# loads just under their capacitance and slew limits, which extraction can
# then put over.  Repair runs once more with the margins, on the global routes.
global_route -start_incremental
if { [info exists ::env(SLEW_MARGIN)] } {
  repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
} else {
  repair_design -cap_margin $::env(CAP_MARGIN)
}
detailed_placement
global_route -end_incremental
