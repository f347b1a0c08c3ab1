# xtc_error_snapshot alone, for the ECO of release 1.1

create_clock -name clk -period 11.428 [get_ports clk]

# Its inputs come from registers of the top. The tone index reaches it about
# 2.5 ns into the cycle through the broadcast's buffered copies, and its write
# enable still passes the error memories' strobe and clearing logic, about
# 4 ns at the slow corner, within the same cycle.
set_input_delay 2.5 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 7.5 -clock clk [all_outputs]
