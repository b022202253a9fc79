{
  "top": "gregale",
  "files": [
    "build/eco1/src/rtl/gregale_pkg.sv",
    "build/eco1/src/rtl/gregale_sync.sv",
    "build/eco1/src/rtl/gregale_reset_sync.sv",
    "build/eco1/src/rtl/gregale_clock_mux.sv",
    "build/eco1/src/rtl/gregale_async_fifo.sv",
    "build/eco1/src/rtl/gregale_rx.sv",
    "build/eco1/src/rtl/gregale_fetch.sv",
    "build/eco1/src/rtl/gregale_map_bank.sv",
    "build/eco1/src/rtl/gregale_bist_collar.sv",
    "build/eco1/src/rtl/gregale_score.sv",
    "build/eco1/src/rtl/gregale_classify.sv",
    "build/eco1/src/rtl/gregale_mbist.sv",
    "build/eco1/src/rtl/gregale_tap.sv",
    "build/eco1/src/rtl/gregale_core.sv",
    "build/eco1/src/rtl/gregale.sv"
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
      "build/eco1/src/tb/gregale_tb_model.sv",
      "build/eco1/src/tb/gregale_tb.sv"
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
      "+test=reset",
      "+test=mbist",
      "+test=tap",
      "+test=flush",
      "+test=scrub",
      "+test=overflow_stop"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/src/model/gregale_model.py",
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
