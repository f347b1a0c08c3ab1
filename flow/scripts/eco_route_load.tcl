# The ECO's spliced DEF into the database for the finishing stage
#
# Reads the patched DEF with the changed nets' wiring spliced in, checks that
# every net is routed and breaks no antenna rule, and puts the fill cells into
# the rows again, as the route stage does.
#
# Environment: ECO_SPLICED_DEF (in), and the flow's LEF, fill and result settings.

utl::set_metrics_stage "eco_route_load"
source $::env(FLOW_SCRIPTS)/eco_common.tcl
eco_read_def ECO_SPLICED_DEF

if { ![design_is_routed] } {
  utl::error FLW 164 "ECO: nets are left unrouted in the spliced DEF"
}
source $::env(FLOW_SCRIPTS)/antenna_guard.tcl
filler_placement $::env(FILL_CELLS)

# The supply connections of the top's power grid, taken from its script, for
# the fill cells and so that the DEF names them by pin pattern as 1.0.1's does
set stream [open $::env(FLOW_SCRIPTS)/top_pdn.tcl]
set rules 0
foreach line [split [read $stream] "\n"] {
  if { [string match "add_global_connection *" $line] } {
    eval $line
    incr rules
  }
}
close $stream
if { $rules == 0 } {
  utl::error FLW 165 "ECO: no supply connection in top_pdn.tcl"
}
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
