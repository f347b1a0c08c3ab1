# xtc_part, scan shift mode

# Clocks
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Test controls
# Shift mode selects the scan inputs of every flop and holds the clock gates open.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the top's reset synchronizers, so the resets arrive here unclocked.
set_case_analysis 1 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Scan chains, chain 0 on clk and chain 1 on ring_clk
set_input_delay {*}$core -max 25.0 [get_ports {scan_in[0]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$core -max 25.0 [get_ports {scan_out[0]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$ring -max 25.0 [get_ports {scan_in[1]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$ring -max 25.0 [get_ports {scan_out[1]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[1]}]

# Broadcast and normalization from the band
set broadcast [get_ports {bc_valid bc_frame bc_data[*] bn_valid bn_data[*]}]
set_input_delay {*}$core -max 7.0 $broadcast
set_input_delay {*}$core -min 0.0 $broadcast

# Return to the collector
set return_ports [get_ports {rt_valid rt_data[*]}]
set_output_delay {*}$core -max 7.0 $return_ports
set_output_delay {*}$core -min 0.0 $return_ports

# Ring hop
set_input_delay {*}$ring -max 20.0 [get_ports {ring_in_data[*] ring_in_frame}]
# The shortest hop, across the band, may arrive before the mean clock by the clock spread
# less its register and wire, so the receiving node keeps 0.5 ns of hold margin itself.
set_input_delay {*}$ring -min -0.5 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring -max 30.0 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data[*] ring_out_frame}]

# Resets
# With the synchronizers bypassed the resets come straight from the top's pins, asynchronous
# to both clocks. One core period bounds their paths to the clear pins.
set_max_delay 11.428 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Partition number
# part_id is tied at the top and never changes, so it belongs to no clock. A one-period bound keeps it timed.
set_max_delay 11.428 -ignore_clock_latency -from [get_ports {part_id[*]}]
set_false_path -hold -from [get_ports {part_id[*]}]

# Crossings between the core and ring clocks
# The two shift clocks come from separate tester channels, so the functional crossings stay
# bounded by one core period as in the functional mode.
set_max_delay 11.428 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 11.428 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
