{
  "top": "gregale",
  "files": [
    "rtl/gregale_pkg.sv",
    "rtl/gregale_sync.sv",
    "rtl/gregale_reset_sync.sv",
    "rtl/gregale_clock_mux.sv",
    "rtl/gregale_async_fifo.sv",
    "rtl/gregale_rx.sv",
    "rtl/gregale_fetch.sv",
    "rtl/gregale_map_bank.sv",
    "rtl/gregale_bist_collar.sv",
    "rtl/gregale_score.sv",
    "rtl/gregale_classify.sv",
    "rtl/gregale_mbist.sv",
    "rtl/gregale_tap.sv",
    "rtl/gregale_core.sv",
    "rtl/gregale.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ev_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "jtag_tck",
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
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gregale_tb",
    "files": [
      "tb/gregale_tb_model.sv",
      "tb/gregale_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=saturate",
      "+test=config",
      "+test=neighbours",
      "+test=time",
      "+test=random",
      "+test=reset,scrub_reset",
      "+test=mbist",
      "+test=tap,status_reset",
      "+test=flush,scrub_late",
      "+test=scrub",
      "+test=overflow_stop"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gregale_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
