# xtc_error_snapshot alone, for the ECO of release 1.1

create_clock -name clk -period 11.428 [get_ports clk]

# Its inputs come from registers of the top, and its write enable still
# passes the error memories' control logic within the cycle.
set_input_delay 1.0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 6.0 -clock clk [all_outputs]
