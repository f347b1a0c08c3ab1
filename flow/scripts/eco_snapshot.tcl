# Error snapshot of release 1.1 on the routed top of release 1.0.1
#
# The snapshot module is synthesized alone and its cells come in under
# u_snapshot. A few hand-placed gates decode CONTROL and STATUS at node 0,
# gate the error memory's write strobe and add the state to the STATUS read.
# New cells go into free sites beside their loads, no cell of 1.0.1 moves or
# goes, and only nets whose pins change are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(ECO_CELLS)
source $::env(FLOW_SCRIPTS)/eco_common.tcl
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set db [ord::get_db]
set max_fanout 8
set new_insts {}
set touched_nets {}

proc eco_error { message } {
  utl::error FLW 150 "ECO: $message"
}

# The database keeps brackets of escaped names escaped, as the netlist's
# reader left them in 1.0.1's names
proc db_name { name } {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc net_named { name } {
  set net [$::block findNet $name]
  if { $net == "NULL" } {
    eco_error "no net $name"
  }
  return $net
}

proc master_named { name } {
  set master [$::db findMaster $name]
  if { $master == "NULL" } {
    eco_error "no cell $name"
  }
  return $master
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return ""
}

proc load_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      incr count
    }
  }
  return $count
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc is_repeater { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] }]
}

proc is_inverter { inst } {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

proc is_register { inst } {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

# Copies of a signal
# A signal reaches its loads through buffers and inverter pairs, so each net
# of that tree carries it, with the polarity counted from the root.
proc signal_copies { net } {
  set copies {}
  set queue [list [list $net 0]]
  while { [llength $queue] } {
    set queue [lassign $queue entry]
    lassign $entry current inverted
    lappend copies $entry
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [is_repeater $inst] } {
        set out [output_net $inst]
        if { $out != "" } {
          lappend queue [list $out [expr { $inverted ^ [is_inverter $inst] }]]
        }
      }
    }
  }
  return $copies
}

# Root of the tree that drives a net, up through buffers and inverters,
# and the polarity of the net against it
proc signal_source { net } {
  set inverted 0
  while { 1 } {
    set driver [driver_of $net]
    if { $driver == "" || ![is_repeater [$driver getInst]] } {
      break
    }
    set inverted [expr { $inverted ^ [is_inverter [$driver getInst]] }]
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  return [list $net $inverted]
}

proc signal_root { net } {
  lassign [signal_source $net] root inverted
  if { $inverted } {
    eco_error "the root of [$net getName] is inverted"
  }
  return $root
}

proc drives_registers { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [is_register [$iterm getInst]] } {
      return 1
    }
  }
  return 0
}

proc distance_to_net { net x y } {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] px py
    set distance [expr { abs($px - $x) + abs($py - $y) }]
    if { $best == "" || $distance < $best } {
      set best $distance
    }
  }
  return $best
}

# Connects a new pin to the nearest copy of a signal that has a free load
# (the kit's fanout limit of 8 holds on every net, clocks included). A clock
# pin takes only a leaf of the tree, measured to the leaf's buffer.
proc attach { iterm signal {kind data} {polarity 0} } {
  lassign [center [$iterm getInst]] x y
  set best ""
  foreach entry [signal_copies $signal] {
    lassign $entry net inverted
    if { $inverted != $polarity || [load_count $net] >= $::max_fanout } {
      continue
    }
    if { $kind == "clock" } {
      if { ![drives_registers $net] } {
        continue
      }
      lassign [center [[driver_of $net] getInst]] dx dy
      set distance [expr { abs($dx - $x) + abs($dy - $y) }]
    } else {
      set distance [distance_to_net $net $x $y]
    }
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "" && $kind == "data" } {
    set best [split_copy $iterm $signal $polarity]
  }
  if { $kind == "clock" && ($best == "" || $best_distance > $::clock_reach) } {
    set best [new_clock_leaf $iterm $signal]
  }
  if { $best == "" } {
    eco_error "no copy of [$signal getName] with a free load for\
      [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  lappend ::touched_nets $best
  return $best
}

# Where every copy of a signal is full, a new buffer takes over the load of
# the nearest copy that lies nearest to the new pin, and drives both
proc split_copy { iterm signal polarity } {
  lassign [center [$iterm getInst]] x y
  set best ""
  foreach entry [signal_copies $signal] {
    lassign $entry net inverted
    if { $inverted != $polarity } {
      continue
    }
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] || [lsearch -exact $::new_insts [$load getInst]] >= 0 } {
        continue
      }
      lassign [center [$load getInst]] lx ly
      set distance [expr { abs($lx - $x) + abs($ly - $y) }]
      if { $best == "" || $distance < $best_distance } {
        set best $load
        set best_distance $distance
      }
    }
  }
  if { $best == "" } {
    return ""
  }
  set source [$best getNet]
  set name "eco_copy_[incr ::copy_count]"
  set buffer [odb::dbInst_create $::block [master_named sg13g2_buf_1] $name]
  lappend ::new_insts $buffer
  lassign [center [$best getInst]] lx ly
  $buffer setLocation [expr { ($lx + $x) / 2 }] [expr { ($ly + $y) / 2 }]
  $buffer setPlacementStatus PLACED
  set copy [odb::dbNet_create $::block "${name}_net"]
  $best disconnect
  $best connect $copy
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $copy
  lappend ::touched_nets $source
  utl::info FLW 155 "ECO: $name takes [[$best getInst] getName]/[[$best getMTerm] getName] off [$source getName]"
  return $copy
}
set copy_count 0

# A register with no leaf of the tree within reach that has a free load gets
# a leaf of its own: a copy of the nearest leaf buffer on that buffer's
# input, so it arrives with its neighbours. Later registers share it.
set clock_reach [expr { 60 * [$block getDefUnits] }]
proc new_clock_leaf { iterm signal } {
  lassign [center [$iterm getInst]] x y
  set best ""
  foreach entry [signal_copies $signal] {
    set net [lindex $entry 0]
    if { ![drives_registers $net] } {
      continue
    }
    set leaf [[driver_of $net] getInst]
    set input ""
    foreach pin [$leaf getITerms] {
      if { [$pin isInputSignal] } {
        set input [$pin getNet]
      }
    }
    if { $input == "" || [load_count $input] >= $::max_fanout } {
      continue
    }
    lassign [center $leaf] lx ly
    set distance [expr { abs($lx - $x) + abs($ly - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $leaf
      set best_input $input
      set best_distance $distance
    }
  }
  if { $best == "" } {
    return ""
  }
  set name "eco_clock_leaf_[incr ::clock_leaf_count]"
  set buffer [odb::dbInst_create $::block [$best getMaster] $name]
  lappend ::new_insts $buffer
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $::block "${name}_net"]
  $leaf_net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if { [$pin isInputSignal] } {
      $pin connect $best_input
    } elseif { [$pin isOutputSignal] } {
      $pin connect $leaf_net
    }
  }
  lappend ::touched_nets $best_input
  utl::info FLW 156 "ECO: $name, a [[$best getMaster] getName] beside [[$iterm getInst] getName], copies [$best getName]"
  return $leaf_net
}
set clock_leaf_count 0

# Splice points in the routed netlist
# The write strobe of the error memories: the one gate that takes both the
# sync bit of the input register and the valid flag of the last tone. It is a
# NAND3 with the frame position, so its output is the strobe inverted.
proc write_strobe_net {} {
  set sync_nets {}
  foreach entry [signal_copies [net_named {u_input_stage.bc_data[298]}]] {
    lappend sync_nets [[lindex $entry 0] getName]
  }
  set valid_nets {}
  foreach entry [signal_copies [net_named u_input_stage.last_valid]] {
    lappend valid_nets [[lindex $entry 0] getName]
  }
  set found {}
  foreach inst [$::block getInsts] {
    set has_sync 0
    set has_valid 0
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      set name [[$iterm getNet] getName]
      if { [lsearch -exact $sync_nets $name] >= 0 } {
        set has_sync 1
      }
      if { [lsearch -exact $valid_nets $name] >= 0 } {
        set has_valid 1
      }
    }
    if { $has_sync && $has_valid && ![is_register $inst] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    eco_error "[llength $found] gates take both the sync bit and the tone's valid flag, not one"
  }
  set gate [lindex $found 0]
  if { [[$gate getMaster] getName] != "sg13g2_nand3_1" } {
    eco_error "the write strobe gate [$gate getName] is [[$gate getMaster] getName], not a NAND3"
  }
  return [output_net $gate]
}

# Read data of bit INDEX into node 0's result register: that register holds
# its value through an AOI22 and an inverter, and the data is the input of
# the AOI22's other pair that no buffer or inverter drives.
proc read_data_pin { index } {
  set result [net_named "u_registers.u_node.result_data\[$index\]"]
  set register [[driver_of $result] getInst]
  set hold_copies {}
  foreach entry [signal_copies $result] {
    lappend hold_copies [[lindex $entry 0] getName]
  }
  set inverter [[driver_of [[$register findITerm D] getNet]] getInst]
  if { ![is_inverter $inverter] } {
    eco_error "result_data\[$index\] is not loaded through an inverter"
  }
  set input_net ""
  foreach iterm [$inverter getITerms] {
    if { [$iterm isInputSignal] } {
      set input_net [$iterm getNet]
    }
  }
  set aoi [[driver_of $input_net] getInst]
  if { ![string match sg13g2_a22oi_* [[$aoi getMaster] getName]] } {
    eco_error "result_data\[$index\] is not held through an AOI22"
  }
  set found {}
  foreach pair {{A1 A2} {B1 B2}} {
    set names {}
    foreach pin $pair {
      lappend names [[[$aoi findITerm $pin] getNet] getName]
    }
    if { [lsearch -exact $hold_copies [lindex $names 0]] >= 0
         || [lsearch -exact $hold_copies [lindex $names 1]] >= 0 } {
      continue
    }
    foreach pin $pair {
      set driver [driver_of [[$aoi findITerm $pin] getNet]]
      if { $driver != "" && ![is_repeater [$driver getInst]] } {
        lappend found [$aoi findITerm $pin]
      }
    }
  }
  if { [llength $found] != 1 } {
    eco_error "result_data\[$index\]: [llength $found] read data inputs, not one"
  }
  return [lindex $found 0]
}

# Load enable of node 0's write data: bit 0's register holds its value
# through an AOI22 and an inverter. The pair with the register's own output
# holds, so its other input is the hold enable, and the other pair loads the
# held ring data under the load enable.
proc write_data_enables {} {
  set data [net_named {u_registers.u_node.acc_wdata[0]}]
  set register [[driver_of $data] getInst]
  set inverter [[driver_of [[$register findITerm D] getNet]] getInst]
  if { ![is_inverter $inverter] } {
    eco_error "acc_wdata\[0\] is not loaded through an inverter"
  }
  foreach iterm [$inverter getITerms] {
    if { [$iterm isInputSignal] } {
      set aoi [[driver_of [$iterm getNet]] getInst]
    }
  }
  if { ![string match sg13g2_a22oi_* [[$aoi getMaster] getName]] } {
    eco_error "acc_wdata\[0\] is not held through an AOI22"
  }
  set held [net_named {u_registers.u_node.held_wdata[0]}]
  set enables [dict create]
  foreach {first second} {A1 A2 A2 A1 B1 B2 B2 B1} {
    set net [[$aoi findITerm $first] getNet]
    set other [[$aoi findITerm $second] getNet]
    if { [lindex [signal_source $other] 0] == $data } {
      dict set enables ~hold [signal_source $net]
    } elseif { [lindex [signal_source $other] 0] == $held } {
      dict set enables ~load [signal_source $net]
    }
  }
  if { [dict size $enables] != 2 } {
    eco_error "the load and hold enables of acc_wdata\[0\] are not found"
  }
  return $enables
}

# Hand gates
# Net names: =NAME is the signal of the register NAME of 1.0.1, reached
# through its nearest copy, %NAME a splice point and ~NAME an enable found
# below, and other names are new nets. Bits 1 and 2 of node 0's write data
# had no load in 1.0.1, so their registers come back. The snapshot's ports are nets under u_snapshot, so its cells and
# these gates meet on them.
set hand_cells {
  {u_registers.eco_upper_0 sg13g2_nor4_1 {A =u_registers.u_node.acc_addr[15] B =u_registers.u_node.acc_addr[14]
    C =u_registers.u_node.acc_addr[13] D =u_registers.u_node.acc_addr[12] Y u_registers.snapshot_upper[0]}}
  {u_registers.eco_upper_1 sg13g2_nor4_1 {A =u_registers.u_node.acc_addr[11] B =u_registers.u_node.acc_addr[10]
    C =u_registers.u_node.acc_addr[9] D =u_registers.u_node.acc_addr[8] Y u_registers.snapshot_upper[1]}}
  {u_registers.eco_upper_2 sg13g2_nor4_1 {A =u_registers.u_node.acc_addr[7] B =u_registers.u_node.acc_addr[6]
    C =u_registers.u_node.acc_addr[5] D =u_registers.u_node.acc_addr[4] Y u_registers.snapshot_upper[2]}}
  {u_registers.eco_upper_3 sg13g2_nor2_1 {A =u_registers.u_node.acc_addr[3] B =u_registers.u_node.acc_addr[2]
    Y u_registers.snapshot_upper[3]}}
  {u_registers.eco_upper_zero sg13g2_and4_1 {A u_registers.snapshot_upper[0] B u_registers.snapshot_upper[1]
    C u_registers.snapshot_upper[2] D u_registers.snapshot_upper[3] X u_registers.snapshot_upper_zero}}
  {u_registers.eco_control_address sg13g2_nor2b_1 {A =u_registers.u_node.acc_addr[1] B_N =u_registers.u_node.acc_addr[0]
    Y u_registers.snapshot_control_address}}
  {u_registers.eco_control_write sg13g2_and4_1 {A =u_registers.u_node.acc_req B =u_registers.u_node.acc_write
    C u_registers.snapshot_upper_zero D u_registers.snapshot_control_address X u_registers.snapshot_control_write}}
  {u_registers.eco_arm sg13g2_and2_2 {A u_registers.snapshot_control_write B u_registers.u_node.acc_wdata[1]
    X u_snapshot.arm}}
  {u_registers.eco_release_bits sg13g2_nor2b_1 {A u_registers.u_node.acc_wdata[1] B_N u_registers.u_node.acc_wdata[2]
    Y u_registers.snapshot_release_bits}}
  {u_registers.eco_release sg13g2_and2_2 {A u_registers.snapshot_control_write B u_registers.snapshot_release_bits
    X u_snapshot.release_request}}
  {u_registers.eco_clear sg13g2_and2_2 {A u_registers.snapshot_control_write B =u_registers.u_node.acc_wdata[0]
    X u_snapshot.clear_request}}
  {u_registers.eco_status_address sg13g2_nor2b_1 {A =u_registers.u_node.acc_addr[0] B_N =u_registers.u_node.acc_addr[1]
    Y u_registers.snapshot_status_address}}
  {u_registers.eco_status_read sg13g2_and2_1 {A u_registers.snapshot_upper_zero B u_registers.snapshot_status_address
    X u_registers.snapshot_status_read}}
  {u_registers.eco_state_0 sg13g2_buf_2 {A u_snapshot.state[0] X u_registers.snapshot_state[0]}}
  {u_registers.eco_state_1 sg13g2_buf_2 {A u_snapshot.state[1] X u_registers.snapshot_state[1]}}
  {u_registers.eco_status_1 sg13g2_a21o_1 {A1 u_registers.snapshot_status_read A2 u_registers.snapshot_state[0] B1 %read_data_1
    X u_registers.snapshot_read_data[1]}}
  {u_registers.eco_status_2 sg13g2_a21o_1 {A1 u_registers.snapshot_status_read A2 u_registers.snapshot_state[1] B1 %read_data_2
    X u_registers.snapshot_read_data[2]}}
  {eco_seen_low sg13g2_nor2b_1 {A =u_frame_counter.frame_pos[1] B_N =u_input_stage.last_valid Y snapshot_seen_low}}
  {eco_seen sg13g2_and4_1 {A =u_frame_counter.frame_pos[3] B =u_frame_counter.frame_pos[2] C =u_frame_counter.frame_pos[0]
    D snapshot_seen_low X u_snapshot.tone_seen}}
  {eco_write_strobe sg13g2_nand2b_1 {A_N %write_strobe_n B u_snapshot.write_allowed Y snapshot_write_strobe_n}}
}

foreach bit {1 2} {
  lappend hand_cells \
    [list "u_registers.u_node.acc_wdata\[$bit\]\$_DFFE_PP_" sg13g2_dfrbpq_1 [list CLK clk \
      RESET_B "u_registers.snapshot_wdata_tie\[$bit\]" D "u_registers.snapshot_wdata_next\[$bit\]" \
      Q "u_registers.u_node.acc_wdata\[$bit\]"]] \
    [list "u_registers.eco_wdata_tie_$bit" sg13g2_tiehi [list L_HI "u_registers.snapshot_wdata_tie\[$bit\]"]] \
    [list "u_registers.eco_wdata_hold_$bit" sg13g2_a22oi_1 [list A1 ~hold A2 "u_registers.u_node.acc_wdata\[$bit\]" \
      B1 "=u_registers.u_node.held_wdata\[$bit\]" B2 ~load Y "u_registers.snapshot_wdata_next_n\[$bit\]"]] \
    [list "u_registers.eco_wdata_next_$bit" sg13g2_inv_1 [list A "u_registers.snapshot_wdata_next_n\[$bit\]" \
      Y "u_registers.snapshot_wdata_next\[$bit\]"]]
}

# The snapshot's own inputs from 1.0.1's registers
set port_signals [dict create u_snapshot.tone_sync =u_input_stage.bc_data[298] \
  u_snapshot.clearing =u_error_memory.clearing u_snapshot.clk clk u_snapshot.rst_n rst_n]
for { set bit 0 } { $bit < 10 } { incr bit } {
  dict set port_signals "u_snapshot.tone\[$bit\]" "=u_input_stage.bc_data\[[expr { 288 + $bit }]\]"
}

# Splice points, found before anything changes
set strobe_n [write_strobe_net]
set strobe_loads {}
foreach iterm [$strobe_n getITerms] {
  if { [$iterm isInputSignal] } {
    lappend strobe_loads $iterm
  }
}
set splice [dict create %write_strobe_n $strobe_n]
set read_data_pins [dict create]
foreach index {1 2} {
  set pin [read_data_pin $index]
  dict set read_data_pins $index $pin
  dict set splice %read_data_$index [$pin getNet]
}
set enables [write_data_enables]
utl::info FLW 151 "ECO: write strobe [$strobe_n getName] with [llength $strobe_loads] loads;\
  read data [[dict get $splice %read_data_1] getName], [[dict get $splice %read_data_2] getName]"

# Reset, clock and scan enable of the new registers
set error_memory_control [[driver_of [net_named u_error_memory.men]] getInst]
set reset_root [signal_root [[$error_memory_control findITerm RESET_B] getNet]]
set clock_root [net_named clk]
set scan_enable_root [net_named scan_en]
set scan_flops [dict create {*}$::env(SCAN_FLOP_MAP)]

# The router keeps 1.0.1's routes and tracks what changes from here on
source $::env(FLOW_SCRIPTS)/fastroute.tcl
source $::env(FLOW_SCRIPTS)/global_route_layers.tcl
global_route -start_incremental

# Cells and nets
set planned {}
foreach cell [concat $eco_cells $hand_cells] {
  lassign $cell name master pins
  if { [$block findInst [db_name $name]] != "NULL" || [$block findNet [db_name $name]] != "NULL" } {
    eco_error "$name is already the name of an instance or a net"
  }
  if { [dict exists $scan_flops $master] } {
    set master [dict get $scan_flops $master]
  }
  set inst [odb::dbInst_create $block [master_named $master] [db_name $name]]
  lappend new_insts $inst
  lappend planned [list $inst $pins]
}
set registers {}
set new_nets [dict create]
foreach entry $planned {
  lassign $entry inst pins
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" } {
      eco_error "[[$inst getMaster] getName] has no pin $pin"
    }
    if { [dict exists $port_signals $net_name] } {
      set net_name [dict get $port_signals $net_name]
    }
    if { $net_name in {clk rst_n} } {
      continue
    } elseif { [string index $net_name 0] in {= % ~} } {
      continue
    }
    if { ![dict exists $new_nets $net_name] } {
      if { [$block findNet [db_name $net_name]] != "NULL" || [$block findInst [db_name $net_name]] != "NULL" } {
        eco_error "$net_name is already the name of a net or an instance"
      }
      dict set new_nets $net_name [odb::dbNet_create $block [db_name $net_name]]
    }
    $iterm connect [dict get $new_nets $net_name]
  }
  if { [is_register $inst] } {
    lappend registers $inst
  }
}

# Anchors: where each pin's old signal lies
proc anchor_of { token } {
  if { [string index $token 0] == "=" } {
    return [center [[driver_of [signal_root [net_named [string range $token 1 end]]]] getInst]]
  }
  if { [string index $token 0] == "%" } {
    return [center [[driver_of [dict get $::splice $token]] getInst]]
  }
  if { [string index $token 0] == "~" } {
    return [center [[driver_of [lindex [dict get $::enables $token] 0]] getInst]]
  }
  return ""
}
set anchors [dict create]
foreach entry $planned {
  lassign $entry inst pins
  set points {}
  foreach {pin net_name} $pins {
    if { [dict exists $port_signals $net_name] } {
      set net_name [dict get $port_signals $net_name]
    }
    set point [anchor_of $net_name]
    if { $point != "" } {
      lappend points $point
    }
  }
  dict set anchors [$inst getName] $points
}
foreach iterm $strobe_loads {
  dict lappend anchors eco_write_strobe [center [$iterm getInst]]
}
foreach index {1 2} {
  dict lappend anchors u_registers.eco_status_$index [center [[dict get $read_data_pins $index] getInst]]
}

# Placement
# Each new cell goes to the mean of its anchors and of the new cells that it
# shares a net with, found by a few rounds of averaging; the detailed placer
# then moves it into the nearest free sites, with every old cell locked.
# The gates that add the state to the STATUS read data stay at node 0's result
# register, where 1.0.1's read data arrives late, and the two buffers between
# them and the snapshot's state registers only follow. Neither pulls the
# snapshot's logic away from the input stage, whose tone index it compares
# late in the cycle.
set pinned {u_registers.eco_status_1 u_registers.eco_status_2}
set followers [concat $pinned u_registers.eco_state_0 u_registers.eco_state_1]
set positions [dict create]
set all_points {}
dict for {name points} $anchors {
  set all_points [concat $all_points $points]
}
proc mean { points } {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr { $sx + [lindex $point 0] }]
    set sy [expr { $sy + [lindex $point 1] }]
  }
  return [list [expr { $sx / [llength $points] }] [expr { $sy / [llength $points] }]]
}
set start [mean $all_points]
foreach inst $new_insts {
  set points [dict get $anchors [$inst getName]]
  dict set positions [$inst getName] [expr { [llength $points] ? [mean $points] : $start }]
}
proc new_neighbours { inst } {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$iterm getSigType] != "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      set name [[$other getInst] getName]
      if { $name in $::followers && [$inst getName] ni $::followers } {
        continue
      }
      if { [$inst getName] in $::followers && [$iterm isInputSignal] && ![$other isOutputSignal] } {
        continue
      }
      if { $name != [$inst getName] && [dict exists $::positions $name] } {
        lappend names $name
      }
    }
  }
  return $names
}
for { set round 0 } { $round < 40 } { incr round } {
  set next [dict create]
  foreach inst $new_insts {
    set points [dict get $anchors [$inst getName]]
    if { [$inst getName] ni $pinned } {
      foreach name [new_neighbours $inst] {
        lappend points [dict get $positions $name]
      }
    }
    dict set next [$inst getName] [mean $points]
  }
  set positions $next
}
foreach inst $new_insts {
  lassign [dict get $positions [$inst getName]] x y
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

# Pin access beside held wiring
# Only the changed nets are routed again, so 1.0.1's wires stay where they
# are, and a new cell must not sit where a wire of another net on Metal1 or
# Metal2 passes over one of its pins: the router would find no way in. The
# wires near the new cells go into bins of 5 um, and a new cell that lands on
# such a site is kept out of it by a placeholder while the placer tries again.
set bin_size 5000
set access_layers [list [[$db getTech] findLayer Metal1] [[$db getTech] findLayer Metal2]]
proc index_wires { x1 y1 x2 y2 } {
  set ::wire_bins [dict create]
  set count 0
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if { $wire == "NULL" } {
      continue
    }
    set bbox [$wire getBBox]
    if { [$bbox xMax] < $x1 || [$bbox xMin] > $x2 || [$bbox yMax] < $y1 || [$bbox yMin] > $y2 } {
      continue
    }
    foreach shape [eco_wire_shapes $wire] {
      lassign $shape layer sx1 sy1 sx2 sy2
      if { [lsearch -exact $::access_layers $layer] < 0 } {
        continue
      }
      set entry [list [$net getName] $sx1 $sy1 $sx2 $sy2]
      for { set bx [expr { $sx1 / $::bin_size }] } { $bx <= $sx2 / $::bin_size } { incr bx } {
        for { set by [expr { $sy1 / $::bin_size }] } { $by <= $sy2 / $::bin_size } { incr by } {
          dict lappend ::wire_bins "$bx,$by" $entry
        }
      }
      incr count
    }
  }
  utl::info FLW 157 "ECO: $count wire shapes on Metal1 and Metal2 near the new cells"
}

# The pins of a new cell under another net's wire, with a margin of 0.1 um
proc blocked_pins { inst } {
  set blocked {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] != "SIGNAL" } {
      continue
    }
    set own [expr { [$iterm getNet] == "NULL" ? "" : [[$iterm getNet] getName] }]
    set box [$iterm getBBox]
    set x1 [expr { [$box xMin] - 100 }]
    set y1 [expr { [$box yMin] - 100 }]
    set x2 [expr { [$box xMax] + 100 }]
    set y2 [expr { [$box yMax] + 100 }]
    set hit 0
    for { set bx [expr { $x1 / $::bin_size }] } { $bx <= $x2 / $::bin_size && !$hit } { incr bx } {
      for { set by [expr { $y1 / $::bin_size }] } { $by <= $y2 / $::bin_size && !$hit } { incr by } {
        if { ![dict exists $::wire_bins "$bx,$by"] } {
          continue
        }
        foreach entry [dict get $::wire_bins "$bx,$by"] {
          lassign $entry net sx1 sy1 sx2 sy2
          if { $net != $own && $sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1 } {
            set hit 1
            break
          }
        }
      }
    }
    if { $hit } {
      lappend blocked [[$iterm getMTerm] getName]
    }
  }
  return $blocked
}

proc place_new_cells {} {
  set old_status [dict create]
  foreach inst [$::block getInsts] {
    if { [lsearch -exact $::new_insts $inst] < 0 && [$inst isPlaced] && ![$inst isFixed] } {
      dict set old_status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  set placeholders {}
  for { set round 0 } { 1 } { incr round } {
    detailed_placement
    set blocked 0
    foreach inst $::new_insts {
      set pins [blocked_pins $inst]
      if { [llength $pins] == 0 } {
        continue
      }
      incr blocked
      set placeholder [odb::dbInst_create $::block [$inst getMaster] "eco_placeholder_[llength $placeholders]"]
      lassign [$inst getLocation] x y
      $placeholder setOrient [$inst getOrient]
      $placeholder setLocation $x $y
      $placeholder setPlacementStatus FIRM
      lappend placeholders $placeholder
    }
    if { $blocked == 0 } {
      break
    }
    if { $round == 30 } {
      eco_error "$blocked new cells still have a pin under another net's wire after 30 rounds"
    }
  }
  foreach placeholder $placeholders {
    odb::dbInst_destroy $placeholder
  }
  utl::info FLW 158 "ECO: placement took $round rounds and [llength $placeholders] placeholders to keep pins clear of wires"
  dict for {name status} $old_status {
    [$::block findInst $name] setPlacementStatus $status
  }
}
set margin 200000
set xs [lmap {name point} $positions { lindex $point 0 }]
set ys [lmap {name point} $positions { lindex $point 1 }]
index_wires [expr { int([tcl::mathfunc::min {*}$xs]) - $margin }] [expr { int([tcl::mathfunc::min {*}$ys]) - $margin }] \
  [expr { int([tcl::mathfunc::max {*}$xs]) + $margin }] [expr { int([tcl::mathfunc::max {*}$ys]) + $margin }]
remove_fillers
place_new_cells
foreach inst $new_insts {
  lassign [dict get $positions [$inst getName]] x y
  lassign [$inst getLocation] lx ly
  utl::info FLW 152 [format "ECO: %-48s %-16s at %9.2f %8.2f, %6.1f um from its mean" [$inst getName] \
    [[$inst getMaster] getName] [expr { $lx / 1000.0 }] [expr { $ly / 1000.0 }] \
    [expr { (abs($lx - $x) + abs($ly - $y)) / 1000.0 }]]
}

# Connections to 1.0.1's nets, now that the cells have their places
foreach entry $planned {
  lassign $entry inst pins
  foreach {pin net_name} $pins {
    if { [dict exists $port_signals $net_name] } {
      set net_name [dict get $port_signals $net_name]
    }
    set iterm [$inst findITerm $pin]
    if { [string index $net_name 0] == "=" } {
      attach $iterm [signal_root [net_named [string range $net_name 1 end]]]
    } elseif { [string index $net_name 0] == "%" } {
      $iterm connect [dict get $splice $net_name]
      lappend touched_nets [dict get $splice $net_name]
    } elseif { [string index $net_name 0] == "~" } {
      lassign [dict get $enables $net_name] root inverted
      attach $iterm $root data $inverted
    } elseif { $net_name == "clk" } {
      attach $iterm $clock_root clock
    } elseif { $net_name == "rst_n" } {
      attach $iterm $reset_root
    }
  }
}
set strobe [[$block findInst eco_write_strobe] findITerm Y]
foreach iterm $strobe_loads {
  $iterm disconnect
  $iterm connect [$strobe getNet]
}
foreach index {1 2} {
  set pin [dict get $read_data_pins $index]
  $pin disconnect
  $pin connect [[[$block findInst u_registers.eco_status_$index] findITerm X] getNet]
}

# Scan
# The new registers join a chain of clk between two neighbouring registers
# of 1.0.1, in the order of a nearest-neighbour walk from the first.
set clock_leaves {}
foreach entry [signal_copies $clock_root] {
  lappend clock_leaves [[lindex $entry 0] getName]
}
set centre [mean [lmap inst $registers { center $inst }]]
set link ""
foreach inst [$block getInsts] {
  if { [lsearch -exact $new_insts $inst] >= 0 || ![is_register $inst] } {
    continue
  }
  set scan_in [$inst findITerm SCD]
  if { $scan_in == "NULL" || [$scan_in getNet] == "NULL" } {
    continue
  }
  set driver [driver_of [$scan_in getNet]]
  if { $driver == "" || ![is_register [$driver getInst]] } {
    continue
  }
  if { [lsearch -exact $clock_leaves [[[$inst findITerm CLK] getNet] getName]] < 0
       || [lsearch -exact $clock_leaves [[[[$driver getInst] findITerm CLK] getNet] getName]] < 0 } {
    continue
  }
  lassign [center $inst] x y
  set distance [expr { abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) }]
  if { $link == "" || $distance < $link_distance } {
    set link $inst
    set link_distance $distance
  }
}
if { $link == "" } {
  eco_error "no scan link between two registers of clk"
}
set chain_start [[[$link findITerm SCD] getNet] getName]
set previous [net_named $chain_start]
set position [center [[driver_of $previous] getInst]]
set left $registers
set order {}
while { [llength $left] } {
  set best ""
  foreach inst $left {
    lassign [center $inst] x y
    set distance [expr { abs($x - [lindex $position 0]) + abs($y - [lindex $position 1]) }]
    if { $best == "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  lappend order $best
  set left [lsearch -all -inline -not -exact $left $best]
  set position [center $best]
}
[$link findITerm SCD] disconnect
foreach inst $order {
  [$inst findITerm SCD] connect $previous
  lappend touched_nets $previous
  attach [$inst findITerm SCE] $scan_enable_root
  set previous [[$inst findITerm Q] getNet]
}
[$link findITerm SCD] connect $previous
utl::info FLW 153 "ECO: [llength $order] registers join the chain after $chain_start, before [$link getName]"

# Buffers that split a full copy and new clock leaves, into free sites
if { $copy_count || $clock_leaf_count } {
  place_new_cells
}

# Fanout of every net that gained a load
foreach net [concat $touched_nets [lmap inst $new_insts { output_net $inst }]] {
  if { [load_count $net] > $max_fanout } {
    eco_error "net [$net getName] drives [load_count $net] loads"
  }
}

# Timing of the changed paths at the placement's estimate
estimate_parasitics -placement
set new_pins {}
foreach inst $registers {
  lappend new_pins [$inst getName]/D [$inst getName]/SCD
}
lappend new_pins [$link getName]/SCD
report_checks -path_delay min -to $new_pins -group_path_count 5 -format end
report_checks -path_delay max -to $new_pins -group_path_count 5 -format end
report_checks -path_delay max -through [get_pins eco_write_strobe/Y] -format end -group_path_count 5
report_checks -path_delay max -through [get_pins {u_registers.eco_status_1/X u_registers.eco_status_2/X}] \
  -format end -group_path_count 5
if { [info exists ::env(ECO_STOP)] && $::env(ECO_STOP) == "place" } {
  write_db $::env(RESULTS_DIR)/6_0_placed.odb
  exit
}

# Routing of the changed nets
set changed [dict create]
foreach net [concat $touched_nets [list $strobe_n [dict get $splice %read_data_1] [dict get $splice %read_data_2]]] {
  dict set changed [$net getName] $net
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 154 "ECO: [dict size $changed] nets to route again, [llength $new_insts] new cells"

# The changed nets are routed in scratch sessions that hold every other net
# (eco_route_held.tcl), their wiring is spliced into the patched DEF, and the
# last session reads that DEF, adds the fill cells and writes the database
# for the finishing stage (eco_route_load.tcl).
set prefix $::env(RESULTS_DIR)/6_0_eco
set stream [open ${prefix}_changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $stream $name
}
close $stream
write_def ${prefix}_patched.def
set ::env(ECO_CHANGED_NETS) ${prefix}_changed_nets.txt
set ::env(ECO_PATCHED_DEF) ${prefix}_patched.def
set ::env(ECO_ROUTED_DEF) ${prefix}_routed.def
set ::env(ECO_SPLICED_DEF) ${prefix}_spliced.def
exec $::env(OPENROAD_EXE) -exit -no_init $::env(FLOW_SCRIPTS)/eco_route_held.tcl >@ stdout 2>@ stderr
exec python3 $::env(PROJECT_DIR)/scripts/def_splice.py ${prefix}_patched.def ${prefix}_routed.def \
  ${prefix}_changed_nets.txt ${prefix}_spliced.def >@ stdout 2>@ stderr
exec $::env(OPENROAD_EXE) -exit -no_init $::env(FLOW_SCRIPTS)/eco_route_load.tcl >@ stdout 2>@ stderr
