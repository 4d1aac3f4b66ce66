{
  "top": "wdet_tap",
  "files": [
    "rtl/wdet_sync.sv",
    "rtl/wdet_clock_gate.sv",
    "rtl/wdet_sram_2p.sv",
    "rtl/wdet_mult_2stage.sv",
    "rtl/wdet_whiten_score.sv",
    "rtl/wdet_reciprocal.sv",
    "rtl/wdet_update.sv",
    "rtl/wdet_class_loop.sv",
    "rtl/wdet_reset_seq.sv",
    "rtl/wdet_tap_input.sv",
    "rtl/wdet_diff.sv",
    "rtl/wdet_line_store.sv",
    "rtl/wdet_classifier.sv",
    "rtl/wdet_compare.sv",
    "rtl/wdet_tap_config.sv",
    "rtl/wdet_tap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "wdet_tb",
    "files": [
      "rtl/wdet_reset_sync.sv",
      "rtl/wdet_input_capture.sv",
      "rtl/wdet_distributor.sv",
      "rtl/wdet_merger.sv",
      "rtl/wdet_event_fifo.sv",
      "rtl/wdet_event_output.sv",
      "rtl/wdet_loader_bus.sv",
      "rtl/wdet_loader_pix.sv",
      "rtl/wdet_cfg_station.sv",
      "rtl/wdet_ahb_regs.sv",
      "rtl/wdet_top_settings.sv",
      "rtl/wdet_top.sv",
      "tb/wdet_tb_ahb.sv",
      "tb/wdet_tb_pixels.sv",
      "tb/wdet_tb_events.sv",
      "tb/wdet_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tap0",
    "plusargs": [
      "+test=workload",
      "+test=bypass",
      "+test=stripes",
      "+test=saturate",
      "+test=overflow",
      "+test=fifo_full",
      "+test=framing",
      "+test=config_traffic",
      "+test=queues",
      "+test=pix_reset",
      "+test=bus_reset",
      "+test=both_resets +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/wdet_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/wdet_tap.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
