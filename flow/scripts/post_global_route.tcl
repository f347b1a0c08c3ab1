# Design rules again after timing repair

# Timing repair at global route leaves some of its new buffers driving
# loads just under their capacitance and slew limits, which extraction can
# then put over.  Repair runs once more with the margins, on the global routes.
proc repair_with_margins {} {
  if { [info exists ::env(SLEW_MARGIN)] } {
    repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
  } else {
    repair_design -cap_margin $::env(CAP_MARGIN)
  }
}

global_route -start_incremental
repair_with_margins
detailed_placement
global_route -end_incremental

# SRAM inputs over their slew limit, judged on routed nets only, since a net
# that repair has just changed has no global route yet
if { [info exists ::env(SRAM_PIN_BUFFER)] } {
  source $::env(FLOW_SCRIPTS)/sram_pin_buffers.tcl
  for { set round 1 } { $round <= 3 } { incr round } {
    estimate_parasitics -global_routing
    if { [llength [sram_slew_violators]] == 0 } {
      break
    }
    global_route -start_incremental
    buffer_sram_pins
    repair_with_margins
    detailed_placement
    global_route -end_incremental
  }
  estimate_parasitics -global_routing
  set left [sram_slew_violators]
  if { [llength $left] > 0 } {
    utl::error FLW 144 "[llength $left] SRAM inputs over their slew limit after repair: [join $left {, }]"
  }
}
