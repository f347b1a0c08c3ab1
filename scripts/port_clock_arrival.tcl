# Clock arrival at the registers behind each port group of the top, across both
# levels with the final parasitics, for the chip's clock tree to line up with

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set corner $::env(ARRIVAL_CORNER)
set groups {fft_* dmp_* ring_* scan_*}

read_levels $corner
link_levels $corner
set ::clock_tree_built 1
set sdc constraints/xtc_top_func.sdc
if { [catch { read_sdc $sdc } message] } {
  stop "$sdc: $message"
}
set_propagated_clock [all_clocks]

# Rising edge at each clock port, taken off every arrival
set port_arrival [dict create]
foreach clock {clk ring_clk} {
  with_output_to_variable text { report_arrival -digits 4 [get_ports $clock] }
  if { ![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
    stop "no rising edge of $clock at its port"
  }
  dict set port_arrival $clock [list $early $late]
}

# Registers that capture from an input or launch to an output of the group
proc clock_pins_of { ports } {
  set pins {}
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  if { [llength $inputs] > 0 } {
    foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
      lappend pins {*}[get_pins -quiet -of_objects [get_cells -of_objects [get_property $path endpoint]] -filter "is_clock"]
    }
  }
  if { [llength $outputs] > 0 } {
    foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      lappend pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_clock"]
    }
  }
  return [lsort -unique [lmap pin $pins { get_full_name $pin }]]
}

puts [format "%-8s %-8s %6s %9s %9s %9s" group clock pins earliest mean latest]
foreach group $groups {
  set figures [dict create]
  foreach name [clock_pins_of $group] {
    with_output_to_variable text { report_arrival -digits 4 [get_pins $name] }
    foreach clock {clk ring_clk} {
      if { [regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
        lassign [dict get $port_arrival $clock] port_early port_late
        dict lappend figures $clock [expr { $early - $port_early }] [expr { $late - $port_late }]
      }
    }
  }
  if { [dict size $figures] == 0 } {
    stop "$group: no register clock pin found behind the ports"
  }
  dict for {clock values} $figures {
    set early [lmap {e l} $values { set e }]
    set late [lmap {e l} $values { set l }]
    set all [concat $early $late]
    set mean [expr { [tcl::mathop::+ {*}$all] / [llength $all] }]
    puts [format "%-8s %-8s %6d %9.3f %9.3f %9.3f" $group $clock [llength $early] \
      [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
  }
}
