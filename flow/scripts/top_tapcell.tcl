# Rows stop at each macro keep-out, and clear of the south pins

source $::env(FLOW_SCRIPTS)/tapcell.tcl

# Supply vias can't reach the rails under the pin shapes, so the rows
# beside the south pins are cut back.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set clearance [expr { round($::env(PIN_ROW_CLEARANCE) * $dbu) }]
set low [$die xMax]
set high [$die xMin]
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if { [$bterm getSigType] eq "SIGNAL" && [$box yMin] == [$die yMin] } {
    set low [expr { min($low, [$box xMin] - $clearance) }]
    set high [expr { max($high, [$box xMax] + $clearance) }]
  }
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= [$die yMin] + $clearance || [$box xMax] <= $low || [$box xMin] >= $high } {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set y [$box yMin]
  set orient [$row getOrient]
  set west_sites [expr { max(0, ($low - [$box xMin]) / $site_width) }]
  set east_start [expr { [$box xMin] + (($high - [$box xMin] + $site_width - 1) / $site_width) * $site_width }]
  set east_sites [expr { max(0, ([$box xMax] - $east_start) / $site_width) }]
  set west_start [$box xMin]
  odb::dbRow_destroy $row
  if { $west_sites > 0 } {
    odb::dbRow_create $block ${name}_west $site $west_start $y $orient HORIZONTAL $west_sites $site_width
  }
  if { $east_sites > 0 } {
    odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_width
  }
}
