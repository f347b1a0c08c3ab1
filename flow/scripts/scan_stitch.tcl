# Scan chains stitched by location, and the scan enable tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

set scan_masters [dict values $::env(SCAN_FLOP_MAP)]

proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc bterm_centre { bterm } {
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc net_of { block inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_[string tolower $pin]_scan"]
    $iterm connect $net
  }
  return $net
}

# Clock domain of every scan flop
set domain_of [dict create]
foreach clock $::env(SCAN_CHAIN_CLOCKS) {
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if { [lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0 } {
      dict set domain_of $inst $clock
    }
  }
}

# A flop whose data or clear comes from another domain, directly or
# through a few gates (the inverted reset of a reset copy), is the first
# stage of a synchronizer and must not end a chain.
proc launch_domains { net domain_of depth } {
  set domains {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [dict exists $domain_of $inst] } {
      lappend domains [dict get $domain_of $inst]
    } elseif { $depth > 0 && ![[$inst getMaster] isBlock] } {
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
          lappend domains {*}[launch_domains [$input getNet] $domain_of [expr { $depth - 1 }]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if { [dict exists $::env(SCAN_PORT_DOMAINS) [$bterm getName]] } {
      lappend domains [dict get $::env(SCAN_PORT_DOMAINS) [$bterm getName]]
    }
  }
  return [lsort -unique $domains]
}

set first_stages {}
dict for {inst clock} $domain_of {
  foreach pin {D RESET_B} {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach launch [launch_domains [$iterm getNet] $domain_of 3] {
      if { $launch ne $clock } {
        lappend first_stages $inst
      }
    }
  }
}

# Order instances from south to north along rows of bins, alternating
# direction, the first row westward for a sign of -1.
proc snake { insts bin sign } {
  set keyed {}
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    set row [expr { $y / $bin }]
    set along [expr { ($row % 2) ? -$sign * $x : $sign * $x }]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set bin [expr { round($::env(SCAN_BIN_HEIGHT) * $dbu) }]
set buffer_master [$db findMaster $::env(SCAN_PIN_BUFFER)]
set chain 0
foreach clock $::env(SCAN_CHAIN_CLOCKS) {
  set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
  set scan_out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
  set members {}
  dict for {inst member_clock} $domain_of {
    if { $member_clock eq $clock } {
      lappend members $inst
    }
  }

  # Out to the west and back, both ends near the scan pins
  set pin_x [lindex [bterm_centre $scan_in] 0]
  set west {}
  set east {}
  foreach inst $members {
    if { [lindex [inst_centre $inst] 0] < $pin_x } {
      lappend west $inst
    } else {
      lappend east $inst
    }
  }
  set order [concat [snake $west $bin -1] [lreverse [snake $east $bin 1]]]

  # Last flop must not be a synchronizer's first stage
  for { set index [expr { [llength $order] - 1 }] } { $index >= 0 } { incr index -1 } {
    if { [lsearch -exact $first_stages [lindex $order $index]] < 0 } {
      break
    }
  }
  if { $index < 0 } {
    utl::error FLW 111 "Chain $chain ($clock) holds only synchronizer first stages."
  }
  set last [lindex $order $index]
  set order [concat [lreplace $order $index $index] [list $last]]

  # Scan input through a buffer at its pin to the first flop, each
  # output to the next flop
  set port_net [$scan_in getNet]
  if { $port_net eq "NULL" } {
    set port_net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $port_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set net [odb::dbNet_create $block "[$scan_in getName]_scan"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  lassign [bterm_centre $scan_in] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach inst $order {
    set iterm [$inst findITerm SCD]
    $iterm disconnect
    $iterm connect $net
    set net [net_of $block $inst Q]
  }

  # Scan output through a buffer, on a net of its own in place of the
  # tie-off that the RTL left
  set old_net [$scan_out getNet]
  if { $old_net ne "NULL" } {
    $scan_out disconnect
    if { [llength [$old_net getBTerms]] == 0 } {
      set drivers [$old_net getITerms]
      if { [llength $drivers] == 1 && [[[[lindex $drivers 0] getInst] getMaster] getName] in $::env(TIE_CELLS) } {
        odb::dbInst_destroy [[lindex $drivers 0] getInst]
      }
      if { [llength [$old_net getITerms]] == 0 } {
        odb::dbNet_destroy $old_net
      }
    }
  }
  set out_net [odb::dbNet_create $block "[$scan_out getName]_scan"]
  $scan_out connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out_net
  lassign [bterm_centre $scan_out] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  utl::info FLW 112 "Chain $chain ($clock): [llength $order] flops, ends on [$last getName]."
  incr chain
}

# Scan enable tree: groups of at most fanout loads by location, a buffer
# at the centre of each group, level by level up to the port.  Buffers
# that the placer's repair already put on the net are taken out first.
set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set port_loads {}
foreach iterm [$enable_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend port_loads $iterm
  }
}
if { [llength $port_loads] == 1 && [string match $::env(SCAN_PORT_BUFFER) [[[[lindex $port_loads 0] getInst] getMaster] getName]] } {
  set enable_net [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
}

# Every load of the enable wants its true value, so any inverters that
# repair put in come in pairs and go out with the buffers.
proc is_repeater { inst } {
  foreach pattern $::env(SCAN_ENABLE_REPEATERS) {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

set leaves {}
set old_buffers {}
set nets [list $enable_net]
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_repeater $inst] } {
      lappend old_buffers $inst
      set output [output_net $inst]
      if { $output ne "NULL" } {
        lappend nets $output
      }
    } else {
      lappend leaves $iterm
    }
  }
}
foreach inst $old_buffers {
  set output [output_net $inst]
  odb::dbInst_destroy $inst
  if { $output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0 } {
    odb::dbNet_destroy $output
  }
}
set fanout $::env(SCAN_ENABLE_FANOUT)
set tree_master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]

proc split_groups { loads fanout } {
  if { [llength $loads] <= $fanout } {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [lindex $load 1] x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set dy [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $dx >= $dy ? 0 : 1 }] \
    [lmap load $loads { list {*}[lindex $load 1] $load }]]
  set groups [expr { ([llength $sorted] + $fanout - 1) / $fanout }]
  set half [expr { (($groups + 1) / 2) * $fanout }]
  set low [lmap item [lrange $sorted 0 [expr { $half - 1 }]] { lindex $item 2 }]
  set high [lmap item [lrange $sorted $half end] { lindex $item 2 }]
  return [concat [split_groups $low $fanout] [split_groups $high $fanout]]
}

set loads {}
foreach iterm $leaves {
  $iterm disconnect
  $iterm connect $enable_net
  lappend loads [list $iterm [inst_centre [$iterm getInst]]]
}
set level 0
set buffer_count 0
while { [llength $loads] > $fanout } {
  set next {}
  set index 0
  foreach group [split_groups $loads $fanout] {
    set name "scan_enable_tree_${level}_$index"
    set buffer [odb::dbInst_create $block $tree_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
      lassign [lindex $load 1] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre [list [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]]
    $buffer setLocation {*}$centre
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $centre]
    incr index
    incr buffer_count
  }
  foreach load $next {
    [lindex $load 0] connect $enable_net
  }
  set loads $next
  incr level
}
utl::info FLW 113 "Scan enable tree: $buffer_count buffers in $level levels."
