{
  "top": "fdc_top",
  "files": [
    "rtl/fdc_top.sv",
    "rtl/fdc_ahb_slave.sv",
    "rtl/fdc_cam_fifo.sv",
    "rtl/fdc_cam_rx.sv",
    "rtl/fdc_divider.sv",
    "rtl/fdc_record_fifo.sv",
    "rtl/fdc_regs.sv",
    "rtl/fdc_rle.sv",
    "rtl/fdc_run_merge.sv",
    "rtl/fdc_run_queue.sv",
    "rtl/fdc_partition_clock.sv",
    "rtl/fdc_sequencer.sv",
    "rtl/fdc_slicer.sv",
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
      "port": "clk_core",
      "period_ns": 7.843,
      "target_ns": 7.843
    },
    {
      "port": "clk_cam",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_ahb",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cam_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fdc_top_tb",
    "files": [
      "tb/fdc_top_camera.sv",
      "tb/fdc_top_encoder.sv",
      "tb/fdc_top_sink.sv",
      "tb/fdc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=web+banks+dma_stall+framing+restart",
      "+test=resets",
      "+test=ahb+read_reset",
      "+test=filter+filter_stall+filter_resets+long",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fdc_top_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "fdc_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fdc_top/config.mk",
    "sdc": [
      "constraints/fdc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_lost",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
