{
  "top": "pse_top",
  "files": [
    "rtl/pse_pkg.sv",
    "rtl/pse_part_64x64.sv",
    "rtl/pse_clock_gate.sv",
    "rtl/pse_tie.sv",
    "rtl/pse_sync.sv",
    "rtl/pse_reset_relay.sv",
    "rtl/pse_sram_512x64.sv",
    "rtl/pse_xorshift64.sv",
    "rtl/pse_exp_sampler.sv",
    "rtl/pse_dead_time_filter.sv",
    "rtl/pse_lane.sv",
    "rtl/pse_compare_exchange.sv",
    "rtl/pse_merge_level.sv",
    "rtl/pse_tile_sort.sv",
    "rtl/pse_tile.sv",
    "rtl/pse_merge.sv",
    "rtl/pse_apb_regs.sv",
    "rtl/pse_cdc_command.sv",
    "rtl/pse_cdc_status.sv",
    "rtl/pse_config.sv",
    "rtl/pse_trigger.sv",
    "rtl/pse_sweep.sv",
    "rtl/pse_loader.sv",
    "rtl/pse_feeder.sv",
    "rtl/pse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pse_tb",
    "files": [
      "tb/pse_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=deadtime",
      "+test=loader",
      "+test=config_phase +pclk_phase_ps=0",
      "+test=config_phase +pclk_phase_ps=13100 +seed=7",
      "+test=reset_core",
      "+test=reset_core +pclk_phase_ps=9100",
      "+test=reset_apb +then=reset_refresh",
      "+test=reset_both_random +verilator+rand+reset+2 +verilator+seed+5",
      "+test=random",
      "+test=triggers",
      "+test=registers +then=capture"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pse_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "pse_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/head/pse_top/config.mk",
    "sdc": [
      "constraints/pse_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
