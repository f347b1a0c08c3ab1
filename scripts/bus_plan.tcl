# Bus plan of the routed top: layers, repeaters, stations and feedthroughs of each
# long bus, traced from the partition pins, with the worst flat slack of the bus.
# Inputs (environment): BUS_DB the top's routed database, BUS_FLAT_LOG the log of
# scripts/flat_timing.tcl, BUS_OUT the table to write (reStructuredText).

foreach name {BUS_DB BUS_FLAT_LOG BUS_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL bus plan: $name is not set"
    exit 1
  }
}
if {![file exists $::env(BUS_FLAT_LOG)]} {
  puts "FAIL bus plan: no flat timing log $::env(BUS_FLAT_LOG)"
  exit 1
}

read_db $::env(BUS_DB)
set block [ord::get_db_block]

# buses by partition pin
set buses {
  broadcast     {bc_valid bc_frame bc_data*}
  normalization {bn_valid bn_data*}
  return        {rt_valid rt_data*}
  ring          {ring_in_data* ring_in_frame ring_out_data* ring_out_frame}
}
set partitions {u_part0 u_part1 u_part2 u_part3}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^sg13g2_(buf|inv)_} $master]
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^sg13g2_(s?df|dl)} $master]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Walks from a net through repeaters towards the registers at the far end,
# and gathers the nets and repeaters on the way.
proc walk {net direction nets_name repeaters_name stations_name} {
  upvar $nets_name nets
  upvar $repeaters_name repeaters
  upvar $stations_name stations
  if {[dict exists $nets [$net getName]]} {
    return
  }
  dict set nets [$net getName] $net
  if {$direction eq "back"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return
    }
    set inst [$driver getInst]
    if {[is_repeater $inst]} {
      dict set repeaters [$inst getName] 1
      set input [$inst findITerm A]
      walk [$input getNet] back nets repeaters stations
    } elseif {[is_register $inst] || [lsearch $::partitions [$inst getName]] >= 0} {
      return
    } else {
      dict set stations [$inst getName] 1
    }
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        dict set repeaters [$inst getName] 1
        walk [[$inst findITerm [expr {[regexp {_inv_} [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet] \
          forward nets repeaters stations
      }
    }
  }
}

# wire length by layer of a set of nets
proc layer_lengths {nets} {
  set lengths [dict create]
  dict for {name net} $nets {
    with_output_to_variable text {
      report_wire_length -net $name -detailed_route -verbose
    }
    foreach {all layer length} [regexp -all -inline {Layer (\S+):\s+([0-9.]+)um} $text] {
      if {![dict exists $lengths $layer]} {
        dict set lengths $layer 0.0
      }
      dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
    }
  }
  return $lengths
}

# worst flat slack of a bus, over modes and corners
set flat [read [open $::env(BUS_FLAT_LOG)]]
proc worst_slack {flat group kind} {
  set worst ""
  foreach {all slack} [regexp -all -inline "\\s${group}_${kind}_\\S+\\s+(-?\[0-9.\]+) ns" $flat] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set slack_group {broadcast bc normalization bn return rt ring ring}

# partition pins beyond the RTL's are feedthroughs
set rtl_ports 0
foreach mterm [[[$block findInst u_part0] getMaster] getMTerms] {
  if {[lsearch {POWER GROUND} [$mterm getSigType]] < 0} {
    incr rtl_ports
  }
}

set rows {}
foreach {bus patterns} $buses {
  set nets [dict create]
  set repeaters [dict create]
  set stations [dict create]
  set pins 0
  foreach partition $partitions {
    set inst [$block findInst $partition]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set hit 0
      foreach pattern $patterns {
        if {[string match $pattern $pin]} {
          set hit 1
        }
      }
      if {!$hit || [$iterm getNet] eq "NULL"} {
        continue
      }
      incr pins
      set direction [expr {[$iterm isInputSignal] ? "back" : "forward"}]
      walk [$iterm getNet] $direction nets repeaters stations
    }
  }
  if {$pins == 0} {
    puts "FAIL bus plan: no partition pin of bus $bus"
    exit 1
  }
  set lengths [layer_lengths $nets]
  set total 0.0
  dict for {layer length} $lengths {
    set total [expr {$total + $length}]
  }
  set layers {}
  foreach layer [lsort [dict keys $lengths]] {
    set share [expr {100.0 * [dict get $lengths $layer] / $total}]
    if {$share >= 1.0} {
      lappend layers [format "%s %.0f%%" $layer $share]
    }
  }
  set group [dict get $slack_group $bus]
  set setup [worst_slack $flat $group setup]
  set hold [worst_slack $flat $group hold]
  if {$setup eq "" || $hold eq ""} {
    puts "FAIL bus plan: no flat slack of $bus in $::env(BUS_FLAT_LOG)"
    exit 1
  }
  lappend rows [list $bus $pins [join $layers ", "] [format "%.0f" $total] [dict size $repeaters] \
    [dict size $stations] $setup $hold]
}

# table
set out [open $::env(BUS_OUT) w]
puts $out ".. Written by scripts/bus_plan.tcl (make bus-plan) from the routed top and the flat"
puts $out "   timing log; not edited by hand."
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
puts $out "   * - Bus"
foreach title {"Partition pins" "Layers (share of wire)" "Wire um" "Repeaters" "Stations" \
  "Worst flat setup ns" "Worst flat hold ns"} {
  puts $out "     - $title"
}
foreach row $rows {
  puts $out "   * - [lindex $row 0]"
  foreach value [lrange $row 1 end] {
    puts $out "     - $value"
  }
}
puts $out ""
puts $out "Each partition abstract has $rtl_ports signal pins."
close $out
foreach row $rows {
  puts [format "ok    %-14s %4d pins, %s, %s um, %d repeaters, %d stations, setup %s ns, hold %s ns" \
    {*}$row]
}
