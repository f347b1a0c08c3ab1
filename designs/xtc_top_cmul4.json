{
  "top": "xtc_top",
  "files": [
    "build/cmul4/rtl/xtc_pkg.sv",
    "build/cmul4/rtl/xtc_sync.sv",
    "build/cmul4/rtl/xtc_reset_sync.sv",
    "build/cmul4/rtl/xtc_clock_gate.sv",
    "build/cmul4/rtl/xtc_sram_2048x64.sv",
    "build/cmul4/rtl/xtc_sram_1024x64.sv",
    "build/cmul4/rtl/xtc_ring_node.sv",
    "build/cmul4/rtl/xtc_cmac.sv",
    "build/cmul4/rtl/xtc_lane.sv",
    "build/cmul4/rtl/xtc_slicer.sv",
    "build/cmul4/rtl/xtc_error_scaler.sv",
    "build/cmul4/rtl/xtc_coef_memory.sv",
    "build/cmul4/rtl/xtc_part.sv",
    "build/cmul4/rtl/xtc_frame_counter.sv",
    "build/cmul4/rtl/xtc_input_stage.sv",
    "build/cmul4/rtl/xtc_group_power.sv",
    "build/cmul4/rtl/xtc_collector.sv",
    "build/cmul4/rtl/xtc_output_buffer.sv",
    "build/cmul4/rtl/xtc_error_memory.sv",
    "build/cmul4/rtl/xtc_top_registers.sv",
    "build/cmul4/rtl/xtc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.428,
      "target_ns": 11.428
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xtc_tb",
    "files": [
      "tb/xtc_model.sv",
      "tb/xtc_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=short",
      "+test=reset_core",
      "+test=reset_both",
      "+test=reset_ring",
      "+test=live_regs",
      "+test=stalls",
      "+test=ring",
      "+test=ring_starved"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/xtc_model.sv",
  "macros": [
    "xtc_part",
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/xtc_top/config.mk",
    "sdc": [
      "constraints/xtc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
