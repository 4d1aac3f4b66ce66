{
  "top": "wdet_top",
  "files": [
    "build/meco/rtl/wdet_sync.sv",
    "build/meco/rtl/wdet_clock_gate.sv",
    "build/meco/rtl/wdet_sram_2p.sv",
    "build/meco/rtl/wdet_mult_2stage.sv",
    "build/meco/rtl/wdet_whiten_score.sv",
    "build/meco/rtl/wdet_reciprocal.sv",
    "build/meco/rtl/wdet_update.sv",
    "build/meco/rtl/wdet_class_loop.sv",
    "build/meco/rtl/wdet_reset_seq.sv",
    "build/meco/rtl/wdet_tap_input.sv",
    "build/meco/rtl/wdet_diff.sv",
    "build/meco/rtl/wdet_line_store.sv",
    "build/meco/rtl/wdet_classifier.sv",
    "build/meco/rtl/wdet_compare.sv",
    "build/meco/rtl/wdet_tap_config.sv",
    "build/meco/rtl/wdet_tap.sv",
    "build/meco/rtl/wdet_reset_sync.sv",
    "build/meco/rtl/wdet_input_capture.sv",
    "build/meco/rtl/wdet_distributor.sv",
    "build/meco/rtl/wdet_merger.sv",
    "build/meco/rtl/wdet_event_fifo.sv",
    "build/meco/rtl/wdet_event_output.sv",
    "build/meco/rtl/wdet_loader_bus.sv",
    "build/meco/rtl/wdet_loader_pix.sv",
    "build/meco/rtl/wdet_cfg_station.sv",
    "build/meco/rtl/wdet_ahb_regs.sv",
    "build/meco/rtl/wdet_top_settings.sv",
    "build/meco/rtl/wdet_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "hclk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "pix_rst_n",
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
    "top": "wdet_tb",
    "files": [
      "build/meco/tb/wdet_tb_ahb.sv",
      "build/meco/tb/wdet_tb_pixels.sv",
      "build/meco/tb/wdet_tb_events.sv",
      "build/meco/tb/wdet_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/meco/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/meco/tests/cases",
      "+test=bypass +cases=build/meco/tests/cases",
      "+test=stripes +cases=build/meco/tests/cases",
      "+test=saturate +cases=build/meco/tests/cases",
      "+test=overflow +cases=build/meco/tests/cases",
      "+test=fifo_full +cases=build/meco/tests/cases",
      "+test=framing +cases=build/meco/tests/cases",
      "+test=config_traffic +cases=build/meco/tests/cases",
      "+test=queues +cases=build/meco/tests/cases",
      "+test=pix_reset +cases=build/meco/tests/cases",
      "+test=bus_reset +cases=build/meco/tests/cases",
      "+test=both_resets +seed=3 +cases=build/meco/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/meco/model/wdet_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "wdet_tap"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/wdet_top.func.sdc"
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
