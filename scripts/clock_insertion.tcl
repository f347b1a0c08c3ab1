# Clock insertion delay and spread across both levels at the slow corner

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

# Targets of the specification
set latency_limit 5.1
set spread_limit 0.7

read_levels slow
link_levels slow
set ::clock_tree_built 1
set sdc constraints/xtc_top_func.sdc
if { [catch { read_sdc $sdc } message] } {
  stop "$sdc: $message"
}
set_propagated_clock [all_clocks]

set failures 0
proc result { ok name text } {
  global failures
  if { $ok } {
    puts [format "ok    %-24s %s" $name $text]
  } else {
    puts [format "FAIL  %-24s %s" $name $text]
    incr failures
  }
}

# Rising edge at each clock port, taken off every arrival below. The
# delay of the constraints' driving cell into the port stays in, so the
# figures err on the safe side by about 0.15 ns.
set arrivals [dict create clk {} ring_clk {}]
set port_arrival [dict create]
foreach clock [dict keys $arrivals] {
  with_output_to_variable text { report_arrival -digits 4 [get_ports $clock] }
  if { ![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
    stop "no rising edge of $clock at its port"
  }
  dict set port_arrival $clock [list $early $late]
}

# Early and late arrival of the rising clock edge at every flop and SRAM
# clock pin, by clock. The derates of the constraints are in both.
set lost {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  with_output_to_variable text { report_arrival -digits 4 $pin }
  set found 0
  foreach clock [dict keys $arrivals] {
    if { [regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
      lassign [dict get $port_arrival $clock] port_early port_late
      dict lappend arrivals $clock [list $name [expr { $early - $port_early }] [expr { $late - $port_late }]]
      set found 1
    }
  }
  if { !$found } {
    lappend lost $name
  }
}
result [expr { [llength $lost] == 0 }] clock_pins \
  [expr { [llength $lost] ? "[llength $lost] pins reached by neither clock's rising edge, such as [lindex $lost 0]" :
          "[llength [dict get $arrivals clk]] on clk, [llength [dict get $arrivals ring_clk]] on ring_clk" }]

# Three SRAMs in each partition and four in the top
set srams [lsearch -all -inline -index 0 [dict get $arrivals clk] *u_macro/A_CLK]
result [expr { [llength $srams] == 16 }] sram_clock_pins "[llength $srams] of 16 SRAMs on clk"

proc level { name } {
  return [expr { [regexp {^(u_part[0-9])/} $name -> partition] ? $partition : "top" }]
}

dict for {clock pins} $arrivals {
  if { [llength $pins] == 0 } {
    result 0 ${clock}_pins "no register clock pin reached"
    continue
  }
  set by_late [lsort -real -decreasing -index 2 $pins]
  set by_early [lsort -real -index 1 $pins]
  lassign [lindex $by_late 0] late_pin - latest
  lassign [lindex $by_early 0] early_pin earliest -
  set spread [expr { $latest - $earliest }]

  result [expr { $latest <= $latency_limit }] ${clock}_insertion \
    [format "latest late %.3f ns at %s (limit %.1f)" $latest $late_pin $latency_limit]
  result [expr { $spread <= $spread_limit }] ${clock}_spread \
    [format "%.3f ns, from earliest early %.3f ns at %s (limit %.1f)" $spread $earliest $early_pin $spread_limit]

  # Each level's share, then the pins at either end
  set levels [dict create]
  foreach entry $pins {
    lassign $entry name early late
    set key [level $name]
    if { ![dict exists $levels $key] } {
      dict set levels $key [list 0 $early $late]
    }
    lassign [dict get $levels $key] count low high
    dict set levels $key [list [incr count] [expr { min($low, $early) }] [expr { max($high, $late) }]]
  }
  foreach key [lsort [dict keys $levels]] {
    lassign [dict get $levels $key] count low high
    puts [format "      %-8s %-6s %5d pins, early from %.3f, late up to %.3f ns" $clock $key $count $low $high]
  }
  foreach entry [lrange $by_late 0 4] {
    puts [format "      %-8s latest   %.3f ns  %s" $clock [lindex $entry 2] [lindex $entry 0]]
  }
  foreach entry [lrange $by_early 0 4] {
    puts [format "      %-8s earliest %.3f ns  %s" $clock [lindex $entry 1] [lindex $entry 0]]
  }
}

if { $failures > 0 } {
  puts "$failures clock tree targets missed across both levels"
  exit 1
}
puts "clock insertion delay and spread met across both levels"
