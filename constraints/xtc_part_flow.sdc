# xtc_part, functional mode with scan_en and test_mode free, as the layout reads it

# Clocks
create_clock -name clk -period 11.428 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

source constraints/xtc_part_common.sdc

# Resets, synchronized by the top in their own clocks
set_input_delay {*}$core -max 4.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$ring -max 4.0 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0.0 [get_ports ring_rst_n]

# Scan ports, chain 0 on clk and chain 1 on ring_clk
# Nothing samples the scan ports in functional mode. They keep the budgets of the band ports,
# and the shift mode holds them to the tester's.
set_input_delay {*}$core -max 7.0 [get_ports {scan_in[0]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$core -max 7.0 [get_ports {scan_out[0]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$ring -max 7.0 [get_ports {scan_in[1]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$ring -max 7.0 [get_ports {scan_out[1]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[1]}]
