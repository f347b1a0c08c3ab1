# Partitions around the band, error SRAMs in the band

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set keepout [expr { round($::env(SRAM_KEEPOUT) * $dbu) }]
set channel [expr { round($::env(TOP_CHANNEL) * $dbu) }]
set port_strip [expr { round($::env(TOP_PORT_STRIP) * $dbu) }]

# Index of a partition or SRAM from the number in its instance name
proc instance_index { inst } {
  regexp {([0-9]+)} [$inst getName] -> index
  return $index
}

set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  if { [$master getName] eq $::env(PART_MASTER) } {
    dict set partitions [instance_index $inst] $inst
  } else {
    dict set srams [instance_index $inst] $inst
  }
}

# Partitions 0 and 1 north (R0), 2 and 3 south (MX), even ones west,
# so each faces its pins to the band.
dict for {index inst} $partitions {
  set master [$inst getMaster]
  set column [expr { $index % 2 }]
  set x [expr { [$die xMin] + $column * ([$master getWidth] + $channel) }]
  if { $index < 2 } {
    set y [expr { [$die yMax] - [$master getHeight] }]
    set orientation R0
  } else {
    set y [$die yMin]
    set orientation MX
  }
  # Flush with the die, which may reach a little past the last row
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# The partition's pins fill the middle third of its band edge, so the
# error SRAMs take the outer thirds: a north partition's SRAM against
# the north side of the band beside the east end of its pins, where the
# returns are, and a south partition's against the south side at the
# west end of its column.
set part_master [[dict get $partitions 0] getMaster]
set band_low [expr { [$die yMin] + [$part_master getHeight] }]
set band_high [expr { [$die yMax] - [$part_master getHeight] }]
dict for {index inst} $srams {
  set master [$inst getMaster]
  set column [expr { $index % 2 }]
  set column_x [expr { [$die xMin] + $column * ([$part_master getWidth] + $channel) }]
  if { $index < 2 } {
    set x [expr { $column_x + [$part_master getWidth] - $keepout - [$master getWidth] }]
    set y [expr { $band_high - $keepout - [$master getHeight] }]
    set orientation R0
  } else {
    set x [expr { $column_x + $keepout }]
    set y [expr { $band_low + $keepout }]
    set orientation MX
  }

  # An SRAM at the die's west or east end stands clear of the edge by a
  # strip of rows, where the buffers of the FFT and demapper pins beside it
  # are placed. Pushed past the SRAM, they left up to 600 um of port net,
  # which the router took over the SRAM on TopMetal1.
  if { $x - $keepout <= [$die xMin] } {
    set x [expr { $x + $port_strip }]
  }
  if { $x + [$master getWidth] + $keepout >= [$die xMax] } {
    set x [expr { $x - $port_strip }]
  }
  place_macro -macro_name [$inst getName] -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
}
