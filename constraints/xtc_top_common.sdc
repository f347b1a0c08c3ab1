# xtc_top, constraints shared by every mode, after the clocks and any case analysis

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

# FFT link, west edge
set fft_in [get_ports {fft_valid fft_data[*]}]
set_input_delay {*}$core -max 4.6 $fft_in
set_input_delay {*}$core -min 0.0 $fft_in
set_output_delay {*}$core -max 5.7 [get_ports fft_ready]
set_output_delay {*}$core -min 0.0 [get_ports fft_ready]

# Demapper link, east edge
set_output_delay {*}$core -max 5.7 [get_ports {dmp_valid dmp_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {dmp_valid dmp_data[*]}]
set_input_delay {*}$core -max 5.7 [get_ports dmp_ready]
set_input_delay {*}$core -min 0.0 [get_ports dmp_ready]

# Register ring, south edge
set_input_delay {*}$ring -max 20.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring -max 20.0 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data[*] ring_out_frame}]

# Resets
# Both resets are asynchronous inputs. They reach only the first stage of their synchronizers
# in functional mode, and every clear pin once test mode bypasses the synchronizers. One core
# period bounds both.
set_max_delay 11.428 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Scan ports, even chains on clk and odd ones on ring_clk
set core_in [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8]}]
set core_out [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8]}]
set ring_in [get_ports {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[9]}]
set ring_out [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[9]}]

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
