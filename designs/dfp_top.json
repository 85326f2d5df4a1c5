{
  "top": "dfp_top",
  "files": [
    "rtl/dfp_sram_512x32.sv",
    "rtl/dfp_sram_256x32.sv",
    "rtl/dfp_sram_256x48.sv",
    "rtl/dfp_sram_256x64.sv",
    "rtl/dfp_clock_gate.sv",
    "rtl/dfp_sync.sv",
    "rtl/dfp_reset_sync.sv",
    "rtl/dfp_capture.sv",
    "rtl/dfp_fft_control.sv",
    "rtl/dfp_butterfly.sv",
    "rtl/dfp_transpose_port.sv",
    "rtl/dfp_peak.sv",
    "rtl/dfp_element.sv",
    "rtl/dfp_sample_in.sv",
    "rtl/dfp_sequencer.sv",
    "rtl/dfp_broadcast.sv",
    "rtl/dfp_cordic.sv",
    "rtl/dfp_fit_product.sv",
    "rtl/dfp_divider.sv",
    "rtl/dfp_cross_spectrum.sv",
    "rtl/dfp_fit.sv",
    "rtl/dfp_result.sv",
    "rtl/dfp_ahb_slave.sv",
    "rtl/dfp_bridge.sv",
    "rtl/dfp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dfp_tb",
    "files": [
      "tb/dfp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=normal",
      "+test=backpressure",
      "+test=burst",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=config",
      "+test=memory_busy",
      "+test=overrun",
      "+test=zero_weight",
      "+test=outlier",
      "+test=zero_det",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dfp_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "dfp_element"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dfp_top/config.mk",
    "sdc": [
      "constraints/dfp_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
