# Pin placement shared by both levels

# Ports by name pattern, bus bits in rising order
proc ports_matching { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] ne "SIGNAL" } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spread pins evenly over an edge segment, on track centres of the
# given layers in turn.  Edge is south, north, west or east, and the
# span runs from low to high coordinate along it.
proc spread_pins { names edge span_low span_high layers } {
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set layer_count [llength $layers]
  if { $edge eq "south" || $edge eq "north" } {
    set track_pitch $::env(TRACK_PITCH_X)
  } else {
    set track_pitch $::env(TRACK_PITCH_Y)
  }
  set step [expr { ($span_high - $span_low) / double($count) }]
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr { $index % $layer_count }]]
    set layer [$tech findLayer $layer_name]
    set width [expr { 2 * [$layer getWidth] / double($dbu) }]
    set depth [expr { 4 * $width }]
    set along [expr { $span_low + ($index + 0.5) * $step }]
    set along [expr { round($along / $track_pitch) * $track_pitch }]
    switch $edge {
      south { set location [list $along [expr { [$die yMin] / double($dbu) }]] }
      north { set location [list $along [expr { [$die yMax] / double($dbu) }]] }
      west  { set location [list [expr { [$die xMin] / double($dbu) }] $along] }
      east  { set location [list [expr { [$die xMax] / double($dbu) }] $along] }
    }
    if { $edge eq "south" || $edge eq "north" } {
      set size [list $width $depth]
    } else {
      set size [list $depth $width]
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}
