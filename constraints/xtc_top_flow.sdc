# xtc_top, functional mode with scan_en and test_mode free, as the layout reads it

# Clocks
create_clock -name clk -period 11.428 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

source constraints/xtc_top_common.sdc

# Scan ports
# Nothing samples the scan ports in functional mode. They keep the budgets of the other
# inputs and outputs of the block, and the shift mode holds them to the tester's.
set_input_delay {*}$core -max 4.6 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 5.7 $core_out
set_output_delay {*}$core -min 0.0 $core_out
set_input_delay {*}$ring -max 4.6 $ring_in
set_input_delay {*}$ring -min 0.0 $ring_in
set_output_delay {*}$ring -max 5.7 $ring_out
set_output_delay {*}$ring -min 0.0 $ring_out
