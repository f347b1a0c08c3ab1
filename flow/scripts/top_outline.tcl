# Top outline from the partition size

set block [ord::get_db_block]
set dbu [$block getDefUnits]

set partition [[ord::get_db] findMaster $::env(PART_MASTER)]
if { $partition eq "NULL" } {
  utl::error FLW 121 "No master $::env(PART_MASTER) is loaded."
}
set part_width [expr { [$partition getWidth] / double($dbu) }]
set part_height [expr { [$partition getHeight] / double($dbu) }]

# Two partitions and a channel wide, and half as high; the band is the rest
set width [expr { 2 * $part_width + $::env(TOP_CHANNEL) }]
set height [expr { $width / 2 }]
set band [expr { $height - 2 * $part_height }]
if { $band < $::env(TOP_BAND_MIN) } {
  utl::error FLW 122 "Band of [format %.1f $band] um is under $::env(TOP_BAND_MIN) um: widen the partition."
}

# Rows stop short of the west and east edges, so that no cell rail ends
# on the boundary as a supply pin
set margin $::env(TOP_CORE_MARGIN_X)
set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "$margin 0 [expr { $width - $margin }] $height"

set report [open $::env(REPORTS_DIR)/outline.rpt w]
puts $report [format "%-28s %12.2f x %.2f um" "partition" $part_width $part_height]
puts $report [format "%-28s %12.2f um" "channel" $::env(TOP_CHANNEL)]
puts $report [format "%-28s %12.2f x %.2f um" "die" $width $height]
puts $report [format "%-28s %12.2f um" "band" $band]
puts $report [format "%-28s %12.3f mm2" "die area" [expr { $width * $height / 1e6 }]]
close $report
puts "Top outline $width x $height um, band [format %.1f $band] um"
