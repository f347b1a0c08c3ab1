# xtc_part, constraints shared by every mode, after the clocks and any case analysis

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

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

# Partition number
# part_id is tied at the top and never changes, so it belongs to no clock. A one-period bound keeps it timed.
set_max_delay 11.428 -ignore_clock_latency -from [get_ports {part_id[*]}]
set_false_path -hold -from [get_ports {part_id[*]}]

# Crossings between the core and ring clocks
# The clocks are asynchronous and every crossing is a toggle handshake. Held data is read only
# after its toggle has passed a synchronizer, two destination edges later at the earliest, so one
# core period is a safe bound for every crossing path. In shift mode the two clocks come from
# separate tester channels and keep the same bound.
set_max_delay 11.428 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 11.428 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
