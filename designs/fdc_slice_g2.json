{
  "top": "fdc_slice",
  "files": [
    "rtl/fdc_slice.sv",
    "rtl/fdc_slice_buffers.sv",
    "rtl/fdc_slice_cfg.sv",
    "rtl/fdc_slice_classify.sv",
    "rtl/fdc_slice_flat.sv",
    "rtl/fdc_slice_gain.sv",
    "rtl/fdc_slice_interp.sv",
    "rtl/fdc_sram_2p.sv",
    "rtl/fdc_sram_1p.sv",
    "rtl/fdc_clock_gate.sv",
    "rtl/fdc_sync.sv",
    "rtl/fdc_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.143,
      "target_ns": 7.143
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fdc_slice_tb",
    "files": [
      "tb/fdc_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=gap0",
      "+test=bubbles",
      "+test=cfg_stream",
      "+test=reset",
      "+test=random",
      "+test=weights",
      "+test=gain_ahead",
      "+test=banks"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fdc_pixel.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fdc_slice/config.mk",
    "sdc": [
      "constraints/fdc_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
