{
  "top": "tdf",
  "files": [
    "rtl/tdf.sv",
    "rtl/tdf_cost_rx.sv",
    "rtl/tdf_fusion.sv",
    "rtl/tdf_estimate.sv",
    "rtl/tdf_divider.sv",
    "rtl/tdf_mv_chain.sv",
    "rtl/tdf_warp.sv",
    "rtl/tdf_prior_store.sv",
    "rtl/tdf_interp.sv",
    "rtl/tdf_kalman.sv",
    "rtl/tdf_isqrt.sv",
    "rtl/tdf_packer.sv",
    "rtl/tdf_result_tx.sv",
    "rtl/tdf_ring_node.sv",
    "rtl/tdf_config.sv",
    "rtl/tdf_sram.sv",
    "rtl/tdf_clock_gate.sv",
    "rtl/tdf_sync.sv",
    "rtl/tdf_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "tdf_tb",
    "files": [
      "tb/tdf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=small",
      "+test=outer",
      "+test=upward",
      "+test=vectors",
      "+test=banks",
      "+test=resets +seed=3",
      "+test=config",
      "+test=ring",
      "+test=offset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tdf_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tdf/setup.tcl",
    "sdc": [
      "constraints/tdf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sites_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
