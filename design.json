{
  "top": "yecla_lrr",
  "files": [
    "rtl/lrr_sync.sv",
    "rtl/lrr_reset_sync.sv",
    "rtl/lrr_clock_gate.sv",
    "rtl/lrr_sram_512x32.sv",
    "rtl/lrr_sram_256x32.sv",
    "rtl/lrr_event_buffers.sv",
    "rtl/lrr_event_lead.sv",
    "rtl/lrr_hit_rx.sv",
    "rtl/lrr_cand_in.sv",
    "rtl/lrr_fetch.sv",
    "rtl/lrr_multiplier.sv",
    "rtl/lrr_divider.sv",
    "rtl/lrr_setup_start.sv",
    "rtl/lrr_setup.sv",
    "rtl/lrr_lane.sv",
    "rtl/lrr_merge.sv",
    "rtl/lrr_ahb_slave.sv",
    "rtl/lrr_config.sv",
    "rtl/yecla_lrr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "yecla_lrr_tb",
    "files": [
      "model/lrr_model_pkg.sv",
      "tb/lrr_tb_pkg.sv",
      "tb/yecla_lrr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=physics +seed=1",
      "+test=physics +seed=2",
      "+test=edges +seed=1",
      "+test=edges +seed=2",
      "+test=ahb +seed=1",
      "+test=ahb +seed=2",
      "+test=resets +seed=1",
      "+test=resets +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lrr_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "candidates_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
