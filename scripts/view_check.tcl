# The top's timing view against flat timing of both levels, port group by port group
#
# Environment: VIEW_CHECK_SIDE (flat or view), VIEW_CHECK_CORNER (slow or fast),
# VIEW_CHECK_OUT (folder of the figures and tables), VIEW_CHECK_LIBERTY (the
# top's view, for the view side), and the variables of flat_design.tcl. The flat
# side runs first and leaves its figures for the view side, which writes the table.

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

require_variables {VIEW_CHECK_SIDE VIEW_CHECK_CORNER VIEW_CHECK_OUT}
set side $::env(VIEW_CHECK_SIDE)
set corner $::env(VIEW_CHECK_CORNER)
set out $::env(VIEW_CHECK_OUT)
set mode func
set groups {fft dmp ring scan}
file mkdir $out

# Worst path of one kind from or to the ports
proc worst_path_of { direction ports delay } {
  if { [llength $ports] == 0 } {
    return {}
  }
  return [worst_path $direction $ports -path_delay $delay]
}

proc lesser { first second } {
  if { $first eq {} || ($second ne {} && [lindex $second 0] < [lindex $first 0]) } {
    return $second
  }
  return $first
}

# Setup and hold slack of each group, over its data inputs and its outputs
proc group_figures { groups } {
  set figures {}
  foreach group $groups {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
      if { [string match ${group}_* [get_full_name $port]] } {
        lappend inputs $port
      }
    }
    set outputs [get_ports -quiet -filter "direction == output" ${group}_*]
    set setup [lesser [worst_path_of -from $inputs max] [worst_path_of -to $outputs max]]
    set hold [lesser [worst_path_of -from $inputs min] [worst_path_of -to $outputs min]]
    if { $setup eq {} || $hold eq {} } {
      stop "$group: no timed path from or to its [llength $inputs] inputs and [llength $outputs] outputs"
    }
    foreach check {setup hold} path [list $setup $hold] {
      puts [format "%-5s %-5s %7.3f ns  %s to %s" $group $check {*}$path]
    }
    dict set figures $group [list [lindex $setup 0] [lindex $hold 0]]
  }
  return $figures
}

set sdc constraints/xtc_top_$mode.sdc
set flat_file [file join $out flat_$corner.txt]

if { $side eq "flat" } {
  # Port budgets count from the clock pin here as in the wrapper, which has no
  # registers for a mean arrival, so the tree is not marked as built.
  read_levels [list $corner]
  link_levels [list $corner]
  if { [catch { read_sdc $sdc } message] } {
    stop "$sdc: $message"
  }
  set_propagated_clock [all_clocks]
  set figures [group_figures $groups]
  set file [open $flat_file w]
  dict for {group values} $figures {
    puts $file "$group $values"
  }
  close $file

  # Mean arrival at the registers, which the signed-off budgets count from
  set ::clock_tree_built 1
  foreach clock {clk ring_clk} {
    puts [format "mean arrival of %s at %s: %.3f ns" $clock $corner [mean_clock_arrival $clock]]
  }
  exit 0
}

if { $side ne "view" } {
  stop "no side $side"
}
if { ![file readable $flat_file] } {
  stop "no flat figures in $flat_file: run the flat side first"
}

# Kit cells for the driving cells of the constraints, and the view as the only instance
foreach name [lindex [dict get $corner_libs $corner] 0] {
  read_liberty $kit_lib/$name.lib
}
read_liberty [input_file VIEW_CHECK_LIBERTY]

# Wrapper with the ports of the top's netlist
set file [open [input_file CHECK_TOP_NETLIST]]
set netlist [read $file]
close $file
if { ![regexp -indices {module xtc_top\s*\(} $netlist header] } {
  stop "no module xtc_top in $::env(CHECK_TOP_NETLIST)"
}
set body [string range $netlist [lindex $header 1] [string first endmodule $netlist [lindex $header 1]]]
set names {}
set declarations {}
set connections {}
foreach {line direction range name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $body] {
  lappend names $name
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
set wrapper [file join $out xtc_top_view.v]
set file [open $wrapper w]
puts $file "module xtc_top_view ([join $names {, }]);"
puts $file [join $declarations "\n"]
puts $file "  xtc_top u_view ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
if { [catch { link_design -no_black_boxes xtc_top_view } linked] || $linked != 1 } {
  stop "the wrapper does not link to the view: $linked"
}
if { [catch { read_sdc $sdc } message] } {
  stop "$sdc: $message"
}
set_propagated_clock [all_clocks]
set view [group_figures $groups]

# Table of both sides
set file [open $flat_file]
set flat {}
foreach line [split [string trim [read $file]] "\n"] {
  dict set flat [lindex $line 0] [lrange $line 1 2]
}
close $file

set column "======="
set rule [join [list $column $column $column $column $column $column $column "===================="]]
set span [string repeat - 23]
set lines [list $rule \
  [format "%-7s %-23s %-23s %s" Ports "Setup slack (ns)" "Hold slack (ns)" Note] \
  [join [list ------- $span $span [string repeat - 20]]] \
  [format "%-7s %7s %7s %7s %7s %7s %7s %s" "\\" View Flat Diff View Flat Diff "\\"] \
  $rule]
set optimistic 0
foreach group $groups {
  lassign [dict get $view $group] view_setup view_hold
  lassign [dict get $flat $group] flat_setup flat_hold
  set setup_diff [format %.3f [expr { $view_setup - $flat_setup }]]
  set hold_diff [format %.3f [expr { $view_hold - $flat_hold }]]
  set marks {}
  if { $setup_diff > 0 } {
    lappend marks setup
  }
  if { $hold_diff > 0 } {
    lappend marks hold
  }
  set verdict [expr { [llength $marks] ? "optimistic: [join $marks {, }]" : "" }]
  incr optimistic [llength $marks]
  lappend lines [string trimright [format "%-7s %7.3f %7.3f %+7.3f %7.3f %7.3f %+7.3f %s" ${group}_* \
    $view_setup $flat_setup $setup_diff $view_hold $flat_hold $hold_diff $verdict]]
}
lappend lines $rule
set table [join $lines "\n"]
set file [open [file join $out view_check_$corner.rst] w]
puts $file $table
close $file
puts "$corner corner, mode $mode"
puts $table
puts "$optimistic figures where the view is optimistic"
