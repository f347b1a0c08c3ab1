# Stop on any antenna violation left after routing

# The router's repair neither reroutes nor adds a diode on a net that is
# held dont_touch, and the flow goes on after its warning (GRT-0243). Sign-off
# then fails the layout hours later, so the route stage stops here instead.
set report [file join $::env(REPORTS_DIR) drt_antenna_guard.log]
set violations [check_antennas -report_file $report]
if { $violations > 0 } {
  utl::error FLW 141 "$violations nets break an antenna rule after routing (see $report)."
}
puts "antenna guard: no net breaks an antenna rule after routing"
