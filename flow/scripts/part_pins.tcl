# Partition pins on the band (south) edge

source $::env(FLOW_SCRIPTS)/pins.tcl

# The band SRAMs of the top sit in front of the outer thirds of this edge,
# so every pin lies in the middle third, broadcast to the west, returns
# to the east and the clock at the centre.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set width [expr { [[$block getDieArea] dx] / double($dbu) }]
set slot $::env(BAND_SRAM_SLOT)
set centre [expr { $width / 2 }]
set west [expr { $slot + 5 }]
set east [expr { $width - $slot - 5 }]

set broadcast [concat [ports_matching {bc_valid bc_frame}] [ports_matching {bc_data*}] \
  [ports_matching {bn_valid}] [ports_matching {bn_data*}]]
set control_west [concat [ports_matching {ring_in_* ring_out_*}] [ports_matching {part_id* rst_n ring_rst_n}]]
set control_east [concat [ports_matching {ring_clk test_mode scan_en}] [ports_matching {scan_in* scan_out*}]]
set return [concat [ports_matching {rt_valid}] [ports_matching {rt_data*}]]

spread_pins $broadcast south $west [expr { $centre - 40 }] Metal4
spread_pins $control_west south [expr { $centre - 38 }] [expr { $centre - 2 }] Metal4
spread_pins [ports_matching clk] south [expr { $centre - 1 }] [expr { $centre + 1 }] Metal4
spread_pins $control_east south [expr { $centre + 2 }] [expr { $centre + 38 }] Metal4
spread_pins $return south [expr { $centre + 40 }] $east Metal4
