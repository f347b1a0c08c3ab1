# Floorplan and scan targets of a placed level
#
# Environment: CHECK_LEVEL (xtc_part or xtc_top), CHECK_DEF, CHECK_LEFS.
# The flow's settings come from flow/LEVEL/config.mk and the routing
# layers from signoff/LEVEL.limits.toml.

set level $::env(CHECK_LEVEL)
set root [file dirname [file dirname [file normalize [info script]]]]

# Targets of the specification
# The outline is sized for 52% after routing. Placement reads two to four
# points lower, before the tree and the repairs, so 47% is the floor at
# every stage; below it the die is larger than the logic needs.
set utilization_low 0.47
set utilization_high 0.52
set keepout 10.0
set band_min 460.0
set channel_max 30.0
set max_fanout 8
set centre_share 0.05

# Settings of the flow
proc read_config { path } {
  set text [read [open $path]]
  regsub -all {\\\n} $text " " text
  set settings [dict create]
  foreach line [split $text "\n"] {
    if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
      dict set settings $name [regsub -all {\s+} $value " "]
    }
  }
  return $settings
}
set config [read_config $root/flow/$level/config.mk]

set limits [dict create]
foreach line [split [read [open $root/signoff/$level.limits.toml]] "\n"] {
  if { [regexp {^\s*(top_layer|top_supply_layer)\s*=\s*"([^"]+)"} $line -> key value] } {
    dict set limits $key $value
  }
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr { double([$block getDefUnits]) }]
set die [$block getDieArea]
set core [$block getCoreArea]

set failures 0
proc result { ok name text } {
  global failures
  if { $ok } {
    puts [format "ok    %-22s %s" $name $text]
  } else {
    puts [format "FAIL  %-22s %s" $name $text]
    incr failures
  }
}
proc um { value } {
  global dbu
  return [expr { $value / $dbu }]
}

# Instances by kind
set partitions {}
set srams {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    if { [dict exists $config PART_MASTER] && [$master getName] eq [dict get $config PART_MASTER] } {
      lappend partitions $inst
    } else {
      lappend srams $inst
    }
  } elseif { [$master isCore] } {
    lappend cells $inst
  }
}

# Routing layers and supply pins
set top_layer [dict get $limits top_layer]
set supply_layer [dict get $limits top_supply_layer]
result [expr { [dict get $config MAX_ROUTING_LAYER] eq $top_layer }] routing_layers \
  "[dict get $config MIN_ROUTING_LAYER] to [dict get $config MAX_ROUTING_LAYER], limit $top_layer"
set tech [[ord::get_db] getTech]
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set pin_layers {}
set high_wires 0
foreach net [$block getNets] {
  if { ![$net isSpecial] || [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if { $layer ne "NULL" && [$layer getRoutingLevel] > $supply_level } {
        incr high_wires
      }
    }
  }
}
set pin_layers [lsort -unique $pin_layers]
result [expr { $pin_layers eq [list $supply_layer] && $high_wires == 0 }] supply_pins \
  "pins on [join $pin_layers {, }], $high_wires grid shapes above $supply_layer"

# Keep-out around every SRAM
set intruders 0
foreach sram $srams {
  set box [$sram getBBox]
  set margin [expr { round($keepout * $dbu) - 1 }]
  foreach inst $cells {
    set cell [$inst getBBox]
    if { [$cell xMax] > [$box xMin] - $margin && [$cell xMin] < [$box xMax] + $margin &&
         [$cell yMax] > [$box yMin] - $margin && [$cell yMin] < [$box yMax] + $margin } {
      incr intruders
    }
  }
}
result [expr { $intruders == 0 }] keepout "$intruders cells within $keepout um of [llength $srams] SRAMs"

# Utilization: cells over the core less each SRAM and its keep-out
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if { [string match *fill* [$master getName]] || [string match *decap* [$master getName]] || [string match *antenna* [$master getName]] } {
    continue
  }
  set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
}
set free_area [expr { [um [$core dx]] * [um [$core dy]] }]
foreach sram $srams {
  set box [$sram getBBox]
  set x0 [expr { max([um [$box xMin]] - $keepout, [um [$core xMin]]) }]
  set x1 [expr { min([um [$box xMax]] + $keepout, [um [$core xMax]]) }]
  set y0 [expr { max([um [$box yMin]] - $keepout, [um [$core yMin]]) }]
  set y1 [expr { min([um [$box yMax]] + $keepout, [um [$core yMax]]) }]
  set free_area [expr { $free_area - ($x1 - $x0) * ($y1 - $y0) }]
}
foreach partition $partitions {
  set box [$partition getBBox]
  set free_area [expr { $free_area - [um [$box getDX]] * [um [$box getDY]] }]
}
set utilization [expr { $cell_area / $free_area }]
if { $level eq "xtc_part" } {
  result [expr { $utilization >= $utilization_low && $utilization <= $utilization_high }] utilization \
    [format "%.1f %% of %.0f um2 free core (target 52 %%)" [expr { 100 * $utilization }] $free_area]
} else {
  result 1 utilization [format "%.1f %% of %.0f um2 band and channel (recorded)" [expr { 100 * $utilization }] $free_area]
}

# Orientation of the macros
set die_centre_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
set wrong {}
foreach sram $srams {
  set box [$sram getBBox]
  set orient [$sram getOrient]
  if { $level eq "xtc_part" } {
    set ok [expr { $orient in {R0 MY} && [$core yMax] - [$box yMax] <= round(($keepout + 1) * $dbu) }]
  } elseif { ([$box yMin] + [$box yMax]) / 2 > $die_centre_y } {
    set ok [expr { $orient in {R0 MY} }]
  } else {
    set ok [expr { $orient in {MX R180} }]
  }
  if { !$ok } {
    lappend wrong "[$sram getName] $orient"
  }
}
foreach partition $partitions {
  set box [$partition getBBox]
  set north [expr { ([$box yMin] + [$box yMax]) / 2 > $die_centre_y }]
  set orient [$partition getOrient]
  if { ($north && $orient ne "R0") || (!$north && $orient ne "MX") } {
    lappend wrong "[$partition getName] $orient"
  }
}
result [expr { [llength $wrong] == 0 }] macro_orientation \
  [expr { [llength $wrong] ? [join $wrong {, }] : "[llength $srams] SRAMs and [llength $partitions] partitions face their logic" }]

# Top: ratio, band and channels
if { $level eq "xtc_top" } {
  set width [um [$die dx]]
  set height [um [$die dy]]
  result [expr { abs($width - 2 * $height) < 0.01 }] outline [format "%.2f x %.2f um" $width $height]

  set north_low [um [$die yMax]]
  set south_high [um [$die yMin]]
  set rows [dict create north {} south {}]
  foreach partition $partitions {
    set box [$partition getBBox]
    if { ([$box yMin] + [$box yMax]) / 2 > $die_centre_y } {
      set north_low [expr { min($north_low, [um [$box yMin]]) }]
      dict lappend rows north $box
    } else {
      set south_high [expr { max($south_high, [um [$box yMax]]) }]
      dict lappend rows south $box
    }
  }
  set band [expr { $north_low - $south_high }]
  result [expr { [llength $partitions] == 4 && $band >= $band_min }] band_height [format "%.1f um (at least %.0f)" $band $band_min]

  set channels {}
  set ok 1
  dict for {row boxes} $rows {
    set boxes [lsort -command {apply {{a b} { expr { [$a xMin] - [$b xMin] } }}} $boxes]
    for { set i 1 } { $i < [llength $boxes] } { incr i } {
      set gap [um [expr { [[lindex $boxes $i] xMin] - [[lindex $boxes [expr { $i - 1 }]] xMax] }]]
      lappend channels [format "%s %.2f" $row $gap]
      if { $gap < 0 || $gap > $channel_max } {
        set ok 0
      }
    }
  }
  result $ok channels "[join $channels {, }] um (at most $channel_max)"

  set in_band 1
  foreach sram $srams {
    set box [$sram getBBox]
    if { [um [$box yMin]] < $south_high || [um [$box yMax]] > $north_low } {
      set in_band 0
    }
  }
  result $in_band band_srams "[llength $srams] SRAMs inside the band"
}

# Pin sides
set misplaced {}
set die_centre_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" } {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set west [expr { [$box xMin] == [$die xMin] }]
  set east [expr { [$box xMax] == [$die xMax] }]
  set south [expr { [$box yMin] == [$die yMin] }]
  set near_centre [expr { abs(([$box xMin] + [$box xMax]) / 2 - $die_centre_x) <= $centre_share * [$die dx] }]
  if { $level eq "xtc_part" } {
    set ok $south
  } elseif { [string match fft_* $name] } {
    set ok $west
  } elseif { [string match dmp_* $name] } {
    set ok $east
  } else {
    set ok [expr { $south && $near_centre }]
  }
  if { !$ok } {
    lappend misplaced $name
  }
}
result [expr { [llength $misplaced] == 0 }] pin_sides \
  [expr { [llength $misplaced] ? "[llength $misplaced] off their side, such as [lindex $misplaced 0]" : "every signal pin on its side" }]

# Clock domain of a register, traced back through buffers, inverters and
# clock gates to a port
proc clock_root { inst } {
  set iterm [$inst findITerm CLK]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      return ""
    }
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if { $iterm eq "NULL" } {
      set iterm [$driver findITerm A]
    }
  }
  return ""
}

proc is_scan_flop { inst } {
  global config
  return [expr { [[$inst getMaster] getName] in [dict values [dict get $config SCAN_FLOP_MAP]] }]
}

# Clocks and port domains that launch a net, through up to depth gates
proc launch_domains { net depth } {
  global config
  set domains {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_scan_flop $inst] } {
      lappend domains [clock_root $inst]
    } elseif { $depth > 0 && ![[$inst getMaster] isBlock] } {
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
          lappend domains {*}[launch_domains [$input getNet] [expr { $depth - 1 }]]
        }
      }
    }
  }
  set port_domains [dict get $config SCAN_PORT_DOMAINS]
  foreach bterm [$net getBTerms] {
    if { [dict exists $port_domains [$bterm getName]] } {
      lappend domains [dict get $port_domains [$bterm getName]]
    }
  }
  return [lsort -unique $domains]
}

# Next link of a chain from a net: the scan flop whose scan input it
# feeds, or the scan output, through any buffers or inverters that repair
# put in. Repair has stacked up to 12 of them between two links, where a
# register also drives wide logic.
proc next_link { net scan_out } {
  set nets [list $net]
  for { set depth 0 } { $depth < 24 && [llength $nets] > 0 } { incr depth } {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if { $bterm eq $scan_out } {
          return [list out $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        if { [[$iterm getMTerm] getName] eq "SCD" } {
          return [list flop [$iterm getInst]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A" } {
          continue
        }
        foreach output {X Y} {
          if { [$inst findITerm $output] ne "NULL" && [[$inst findITerm $output] getNet] ne "NULL" } {
            lappend further [[$inst findITerm $output] getNet]
          }
        }
      }
    }
    set nets $further
  }
  return [list none ""]
}

# Scan chains, from each scan input to its output
set scan_flops {}
set plain_flops 0
foreach inst $cells {
  if { [is_scan_flop $inst] } {
    lappend scan_flops $inst
  } elseif { [dict exists [dict get $config SCAN_FLOP_MAP] [[$inst getMaster] getName]] } {
    incr plain_flops
  }
}
set chained [dict create]
set chain 0
foreach clock [dict get $config SCAN_CHAIN_CLOCKS] {
  set scan_in [$block findBTerm "[dict get $config SCAN_IN_PORT]\[$chain\]"]
  set scan_out [$block findBTerm "[dict get $config SCAN_OUT_PORT]\[$chain\]"]
  set net [expr { $scan_in eq "NULL" ? "NULL" : [$scan_in getNet] }]
  set length 0
  set foreign 0
  set last ""
  set ended 0
  while { $net ne "NULL" && $length <= [llength $scan_flops] } {
    lassign [next_link $net $scan_out] kind object
    if { $kind eq "out" } {
      set ended 1
      break
    } elseif { $kind eq "none" } {
      break
    }
    incr length
    dict set chained $object $chain
    set last $object
    if { [clock_root $object] ne $clock } {
      incr foreign
    }
    set net [[$object findITerm Q] getNet]
  }

  # The last flop may not take its data or clear from another domain,
  # directly or through a few gates
  set first_stage 0
  if { $last ne "" } {
    foreach pin {D RESET_B} {
      set iterm [$last findITerm $pin]
      if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach launch [launch_domains [$iterm getNet] 3] {
        if { $launch ne $clock } {
          set first_stage 1
        }
      }
    }
  }
  result [expr { $ended && $length > 0 && $foreign == 0 && !$first_stage }] "scan_chain_$chain" \
    "$clock: $length flops, [expr { $ended ? {reaches} : {does not reach} }] its scan output, $foreign of another clock[expr { $first_stage ? {, ends on a synchronizer first stage} : {} }]"
  incr chain
}
set unchained [expr { [llength $scan_flops] - [dict size $chained] }]
result [expr { $unchained == 0 && $plain_flops == 0 }] scan_coverage \
  "[dict size $chained] of [llength $scan_flops] scan flops chained, $plain_flops flops without scan"

# Scan enable: a buffer tree within the fanout limit
set enable [[$block findBTerm [dict get $config SCAN_ENABLE_PORT]] getNet]
set nets [expr { $enable eq "NULL" ? {} : [list $enable] }]
set worst 0
set reached 0
set levels 0
while { [llength $nets] > 0 } {
  set next {}
  foreach net $nets {
    set fanout 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SCE" } {
        incr reached
      } elseif { [$inst findITerm X] ne "NULL" } {
        lappend next [[$inst findITerm X] getNet]
      } elseif { [$inst findITerm Y] ne "NULL" } {
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set worst [expr { max($worst, $fanout) }]
  }
  set nets $next
  incr levels
}
set expected 0
foreach inst $cells {
  if { [$inst findITerm SCE] ne "NULL" } {
    incr expected
  }
}
result [expr { $worst <= $max_fanout && $reached == $expected }] scan_enable_tree \
  "$levels levels, fanout at most $worst, $reached of $expected scan enables"

if { $failures > 0 } {
  puts "$failures floorplan targets missed in $level"
  exit 1
}
puts "every floorplan target met in $level"
