# xtc_part, scan shift mode

# Clocks
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# Test controls
# Shift mode selects the scan inputs of every flop and holds the clock gates open.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the top's reset synchronizers, so the resets arrive here unclocked.
set_case_analysis 1 [get_ports test_mode]

source constraints/xtc_part_common.sdc

# Scan chains, chain 0 on clk and chain 1 on ring_clk
set_input_delay {*}$core -max 25.0 [get_ports {scan_in[0]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$core -max 25.0 [get_ports {scan_out[0]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$ring -max 25.0 [get_ports {scan_in[1]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$ring -max 25.0 [get_ports {scan_out[1]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[1]}]

# Resets
# With the synchronizers bypassed the resets come straight from the top's pins, asynchronous
# to both clocks. One core period bounds their paths to the clear pins.
set_max_delay 11.428 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
