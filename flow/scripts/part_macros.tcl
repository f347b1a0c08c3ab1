# Coefficient SRAMs in a row along the north edge

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set keepout [expr { round($::env(SRAM_KEEPOUT) * $dbu) }]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [$site getWidth]

set names {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend names [$inst getName]
  }
}
set srams [lmap name [lsort -dictionary $names] { $block findInst $name }]

# R0 puts the pins on the south side, facing the logic
set x [expr { [$core xMin] + $keepout }]
foreach inst $srams {
  set master [$inst getMaster]
  set y [expr { [$core yMax] - $keepout - [$master getHeight] }]
  set x [expr { ($x + $site_width - 1) / $site_width * $site_width }]
  place_macro -macro_name [$inst getName] -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] -orientation R0
  $inst setPlacementStatus FIRM
  incr x [expr { [$master getWidth] + 2 * $keepout }]
}
