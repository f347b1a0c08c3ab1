# Top pins: FFT link west, demapper link east, the rest south at the centre

source $::env(FLOW_SCRIPTS)/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set partition [[ord::get_db] findMaster $::env(PART_MASTER)]
set part_width [expr { [$partition getWidth] / double($dbu) }]
set part_height [expr { [$partition getHeight] / double($dbu) }]
set height [expr { [$die dy] / double($dbu) }]

# West and east pins face the band
set band_low [expr { $part_height + 5 }]
set band_high [expr { $height - $part_height - 5 }]
set fft [concat [ports_matching {fft_valid fft_ready}] [ports_matching {fft_data*}]]
set demapper [concat [ports_matching {dmp_valid dmp_ready}] [ports_matching {dmp_data*}]]
spread_pins $fft west $band_low $band_high Metal3
spread_pins $demapper east $band_low $band_high Metal3

# South pins in the channel between the south partitions, where the
# clock climbs into the band
set channel_low [expr { $part_width + 1 }]
set channel_high [expr { $part_width + $::env(TOP_CHANNEL) - 1 }]
set south [concat [ports_matching {clk}] [ports_matching {ring_clk rst_n ring_rst_n}] \
  [ports_matching {ring_in_* ring_out_*}] [ports_matching {scan_en test_mode}] \
  [ports_matching {scan_in* scan_out*}]]
spread_pins $south south $channel_low $channel_high {Metal2 Metal4}
