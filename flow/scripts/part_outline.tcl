# Partition outline: the core frozen at RTL freeze (PART_CORE_SIZE), with
# the outline that the measured cell area would give reported beside it

set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

# Measured area, and what scan adds to it
set cell_area 0.0
set scan_area 0.0
set sram_master ""
set sram_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set sram_master $master
    incr sram_count
    continue
  }
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu) / $dbu }]
  set cell_area [expr { $cell_area + $area }]
  if { [dict exists $::env(SCAN_FLOP_MAP) [$master getName]] } {
    set scan_master [[ord::get_db] findMaster [dict get $::env(SCAN_FLOP_MAP) [$master getName]]]
    set scan_area [expr { $scan_area + [$scan_master getWidth] * [$scan_master getHeight] / double($dbu) / $dbu - $area }]
  }
}
if { $sram_count == 0 } {
  utl::error FLW 120 "No SRAM found in [$block getName]."
}

# Final cells: scan flops, then the tree and repairs
set final_area [expr { ($cell_area + $scan_area) * $::env(PART_REPAIR_GROWTH) }]
set free_area [expr { $final_area / $::env(PART_UTILIZATION) }]

# SRAM row along the north edge, keep-out all round
set keepout $::env(SRAM_KEEPOUT)
set sram_width [expr { [$sram_master getWidth] / double($dbu) }]
set sram_height [expr { [$sram_master getHeight] / double($dbu) }]
set row_width [expr { $sram_count * ($sram_width + 2 * $keepout) }]
set row_depth [expr { $sram_height + 2 * $keepout }]

# The die of the top is two partitions and a channel wide and half as high,
# so a partition too narrow for its area would squeeze the band below its floor.
# The core stops short of the west and east edges, so that no cell rail
# ends on the boundary as a supply pin.
set margin $::env(PART_CORE_MARGIN_X)
set channel $::env(TOP_CHANNEL)
set band_min $::env(TOP_BAND_MIN)
set b [expr { 2 * $row_depth + $band_min - $channel / 2.0 - 2 * $margin }]
set band_width [expr { ($b + sqrt($b * $b + 8 * $free_area)) / 2 }]
set width [expr { max($row_width, $band_width) }]
set width [expr { ceil($width / $site_width - 1e-6) * $site_width }]

# Rounding the height up to whole rows can take the band under its
# floor again, so the width grows a site at a time until it holds.
while { 1 } {
  set height [expr { $row_depth + $free_area / $width }]
  set height [expr { ceil($height / $row_height - 1e-6) * $row_height }]
  if { $width + 2 * $margin + $channel / 2.0 - 2 * $height >= $band_min } {
    break
  }
  set width [expr { $width + $site_width }]
}

# The frozen outline
set measured_width $width
set measured_height $height
if { ![env_var_exists_and_non_empty PART_CORE_SIZE] } {
  utl::error FLW 123 "PART_CORE_SIZE, the core frozen at RTL freeze, is not set."
}
lassign $::env(PART_CORE_SIZE) width height
set core_free [expr { $width * $height - $sram_count * ($sram_width + 2 * $keepout) * $row_depth }]
set die_width [expr { $width + 2 * $margin }]
set band [expr { ($die_width + $channel / 2.0) - 2 * $height }]

set width [format %.3f $width]
set height [format %.3f $height]
set die_width [format %.3f $die_width]
set ::env(DIE_AREA) "0 0 $die_width $height"
set ::env(CORE_AREA) "$margin 0 [format %.3f [expr { $margin + $width }]] $height"

set report [open $::env(REPORTS_DIR)/outline.rpt w]
puts $report [format "%-28s %12.0f um2" "synthesized cell area" $cell_area]
puts $report [format "%-28s %12.0f um2" "scan flop increase" $scan_area]
puts $report [format "%-28s %12.0f um2" "final cell area (x $::env(PART_REPAIR_GROWTH))" $final_area]
puts $report [format "%-28s %12.0f um2" "free core at target" $free_area]
puts $report [format "%-28s %12.2f um" "SRAM row width" $row_width]
puts $report [format "%-28s %12.2f um" "SRAM row depth" $row_depth]
puts $report [format "%-28s %12.2f um" "width for the band floor" $band_width]
puts $report [format "%-28s %12.2f x %.2f um" "core from the cell area" $measured_width $measured_height]
puts $report [format "%-28s %12.2f x %.2f um" "core (frozen)" $width $height]
puts $report [format "%-28s %12.2f x %.2f um" "partition" $die_width $height]
puts $report [format "%-28s %12.0f um2" "free core" $core_free]
puts $report [format "%-28s %12.1f %%" "expected utilization" [expr { 100 * $final_area / $core_free }]]
puts $report [format "%-28s %12.2f um" "band of the top" $band]
close $report
puts "Partition outline $die_width x $height um, [format %.1f [expr { 100 * $final_area / $core_free }]]% expected"
