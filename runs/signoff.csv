name,figure,value
xtc_part,bench_latency_cycles,17
xtc_part,bench_ring_write_cycles,84
xtc_part,bench_symbol_cycles,14339
xtc_part,cell_area_um2,389548
xtc_part,core_area_um2,766315
xtc_part,die_area_um2,2.3373e+06
xtc_part,excepted_endpoints,1258
xtc_part,exceptions,12
xtc_part,hold_slack_ns,0.075321
xtc_part,max_delays_ns,11.428
xtc_part,period_ns,11.428
xtc_part,power_mw,13.5188
xtc_part,setup_slack_ns,0.669078
xtc_part,synth_cells,21365
xtc_part,timed_endpoints,12036
xtc_part,wire_length_um,1.69109e+06
xtc_top,bench_latency_cycles,17
xtc_top,bench_symbol_cycles,14339
xtc_top,cell_area_um2,245764
xtc_top,core_area_um2,1.17355e+07
xtc_top,die_area_um2,1.18133e+07
xtc_top,excepted_endpoints,396
xtc_top,exceptions,10
xtc_top,hold_slack_ns,0.057435
xtc_top,max_delays_ns,11.428
xtc_top,period_ns,11.428
xtc_top,power_mw,57.327
xtc_top,setup_slack_ns,1.53161
xtc_top,synth_cells,7157
xtc_top,timed_endpoints,12532
xtc_top,wire_length_um,3.50654e+06
xtc_top_snapshot,bench_latency_cycles,17
xtc_top_snapshot,bench_symbol_cycles,14339
xtc_top_snapshot,cell_area_um2,247776
xtc_top_snapshot,core_area_um2,1.17355e+07
xtc_top_snapshot,die_area_um2,1.18133e+07
xtc_top_snapshot,excepted_endpoints,432
xtc_top_snapshot,exceptions,10
xtc_top_snapshot,hold_slack_ns,0.055602
xtc_top_snapshot,max_delays_ns,11.428
xtc_top_snapshot,period_ns,11.428
xtc_top_snapshot,power_mw,57.4413
xtc_top_snapshot,setup_slack_ns,1.36644
xtc_top_snapshot,synth_cells,7283
xtc_top_snapshot,timed_endpoints,12624
xtc_top_snapshot,wire_length_um,3.52687e+06
