# Routing of an ECO's changed nets with every other net held
#
# The detailed router also rips up and reroutes the neighbours of the nets
# that it routes, and wire type FIXED or dont_touch do not stop it. So this
# scratch session reads the patched DEF (the ECO's edits, with the changed
# nets' wiring removed), turns every other routed signal net into a special
# net whose shapes are the same rectangles and vias as special wires, and
# routes only the changed nets around them. The parent session then takes
# the changed nets' wiring, and any antenna diode, from the DEF written here.
#
# Environment: ECO_PATCHED_DEF (in), ECO_CHANGED_NETS (file with one net name
# a line), ECO_ROUTED_DEF (out), and the flow's LEF, layer and report settings.

utl::set_metrics_stage "eco_route_held"
source $::env(FLOW_SCRIPTS)/eco_common.tcl
eco_read_def ECO_PATCHED_DEF

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set changed [dict create]
set stream [open $::env(ECO_CHANGED_NETS)]
foreach name [split [string trim [read $stream]] "\n"] {
  dict set changed $name 1
}
close $stream

# Hold every routed signal net that the ECO leaves alone
set held 0
set held_nets {}
set boxes 0
set found 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  if { [dict exists $changed [$net getName]] } {
    incr found
    if { [$net getWire] != "NULL" } {
      utl::error FLW 160 "ECO: changed net [$net getName] still has wiring"
    }
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach entry [eco_wire_shapes $wire] {
    lassign $entry layer x1 y1 x2 y2 via x y
    if { $via != "" } {
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
  incr held
}
if { $found != [dict size $changed] } {
  utl::error FLW 161 "ECO: $found of [dict size $changed] changed nets found in the patched DEF"
}
utl::info FLW 162 "ECO: $held nets held as special wiring ($boxes shapes), [dict size $changed] to route"

source $::env(FLOW_SCRIPTS)/fastroute.tcl
source $::env(FLOW_SCRIPTS)/global_route_layers.tcl
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_held_congestion.rpt

set route_args {}
foreach {variable option} {OR_SEED -or_seed OR_K -or_k DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if { [info exists ::env($variable)] } {
    lappend route_args $option $::env($variable)
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$route_args
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$route_args
  incr rounds
}
source $::env(FLOW_SCRIPTS)/antenna_guard.tcl

foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if { [$net getWire] == "NULL" } {
    utl::error FLW 163 "ECO: changed net $name is left unrouted"
  }
}
# The held wiring served as obstacles only; the parent keeps its own copy
foreach net $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $::env(ECO_ROUTED_DEF)
