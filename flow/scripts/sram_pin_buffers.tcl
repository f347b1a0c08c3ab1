# Buffers beside SRAM inputs that repair leaves over their slew limit

# On a long net into an SRAM input, repair can hold the driver to its own
# limits and still leave the pin over the SRAM's slew limit (RSZ-9973),
# which extraction then confirms. A buffer beside the pin, driving that pin
# alone, takes the long wire off it.
proc sram_slew_violators {} {
  sta::with_output_to_variable text { report_check_types -max_slew -violators -digits 4 }
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name] } {
      set inst [[sta::sta_to_db_pin [get_pins $name]] getInst]
      if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $::env(PART_MASTER) } {
        lappend pins $name
      }
    } elseif { ![regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line] } {
      utl::error FLW 142 "SRAM pin buffers: unread line of the slew report: $line"
    }
  }
  return $pins
}

proc buffer_sram_pins {} {
  set dbu [[ord::get_db_block] getDefUnits]
  set count 0
  foreach name [sram_slew_violators] {
    set pin [get_pins $name]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $::env(SRAM_PIN_BUFFER) -load_pins $pin \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name sram_pin_buffer -net_name sram_pin_net
    incr count
  }
  utl::info FLW 143 "Placed $count buffers beside SRAM inputs over their slew limit."
  return $count
}
