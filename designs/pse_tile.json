{
  "top": "pse_tile",
  "files": [
    "rtl/pse_pkg.sv",
    "rtl/pse_clock_gate.sv",
    "rtl/pse_reset_relay.sv",
    "rtl/pse_xorshift64.sv",
    "rtl/pse_exp_sampler.sv",
    "rtl/pse_dead_time_filter.sv",
    "rtl/pse_lane.sv",
    "rtl/pse_compare_exchange.sv",
    "rtl/pse_merge_level.sv",
    "rtl/pse_tile_sort.sv",
    "rtl/pse_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pse_tile_tb",
    "files": [
      "tb/pse_tile_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/tile_cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=sweeps",
      "+case=extremes",
      "+case=reset",
      "+case=reset_random +verilator+rand+reset+2 +verilator+seed+5",
      "+case=capture",
      "+case=capture +verilator+rand+reset+2 +verilator+seed+9",
      "+case=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pse_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/head/pse_tile/config.mk",
    "sdc": [
      "constraints/pse_tile.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
