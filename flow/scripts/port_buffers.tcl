# Port buffers, held at their pins through global placement
#
# Timing-driven placement pulls a port's buffer towards its loads and then
# buffers the stretched net from the port, which has left a port on an
# inverter or on logic (dmp_ready at the top). So the ports are buffered here,
# with the flow's own buffering switched off (DONT_BUFFER_PORTS), and each
# buffer sits fixed and dont_touch at its pin until placement has ended
# (post_global_place.tcl).

# Synthesis buffers first, as the flow's placement step does, so that a port
# tied off in the RTL (scan_out, until the chains are stitched) is seen as a
# constant and left unbuffered
remove_buffers
buffer_ports

set ::port_buffers {}
set ::port_of_buffer [dict create]
set unbuffered {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match $::env(PORT_BUFFER_CELLS) [[$inst getMaster] getName]] } {
      lappend ::port_buffers [$inst getName]
      dict set ::port_of_buffer [$inst getName] [$bterm getName]
      set buffered 1
    }
  }
  if { !$buffered } {
    lappend unbuffered [$bterm getName]
  }
}
if { [llength $::port_buffers] == 0 } {
  error "port buffers: none found after buffer_ports"
}
set_dont_touch [get_cells $::port_buffers]

# Each buffer on its pin, inside the core
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach name $::port_buffers {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set pin_box [[lindex [[$block findBTerm [dict get $::port_of_buffer $name]] getBPins] 0] getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax] - [$master getWidth]) / 2 }]
  set y [expr { ([$pin_box yMin] + [$pin_box yMax] - [$master getHeight]) / 2 }]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
puts "port buffers: [llength $::port_buffers] held, none at [join $unbuffered {, }]"
