+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
tb/models/sg13g2_slgcp_1.v
rtl/xtc_pkg.sv
rtl/xtc_sync.sv
rtl/xtc_reset_sync.sv
rtl/xtc_clock_gate.sv
rtl/xtc_sram_2048x64.sv
rtl/xtc_sram_1024x64.sv
rtl/xtc_ring_node.sv
rtl/xtc_cmac.sv
rtl/xtc_lane.sv
rtl/xtc_slicer.sv
rtl/xtc_error_scaler.sv
rtl/xtc_coef_memory.sv
rtl/xtc_part.sv
rtl/xtc_frame_counter.sv
rtl/xtc_input_stage.sv
rtl/xtc_group_power.sv
rtl/xtc_collector.sv
rtl/xtc_output_buffer.sv
rtl/xtc_error_memory.sv
rtl/xtc_top_registers.sv
rtl/xtc_top.sv
tb/xtc_model.sv
tb/xtc_tb.sv
