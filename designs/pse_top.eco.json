{
  "top": "pse_top",
  "files": [
    "build/eco/src/rtl/pse_pkg.sv",
    "build/eco/src/rtl/pse_clock_gate.sv",
    "build/eco/src/rtl/pse_sync.sv",
    "build/eco/src/rtl/pse_reset_relay.sv",
    "build/eco/src/rtl/pse_sram_512x64.sv",
    "build/eco/src/rtl/pse_xorshift64.sv",
    "build/eco/src/rtl/pse_exp_sampler.sv",
    "build/eco/src/rtl/pse_dead_time_filter.sv",
    "build/eco/src/rtl/pse_lane.sv",
    "build/eco/src/rtl/pse_compare_exchange.sv",
    "build/eco/src/rtl/pse_merge_level.sv",
    "build/eco/src/rtl/pse_tile_sort.sv",
    "build/eco/src/rtl/pse_tile.sv",
    "build/eco/src/rtl/pse_merge.sv",
    "build/eco/src/rtl/pse_apb_regs.sv",
    "build/eco/src/rtl/pse_cdc_command.sv",
    "build/eco/src/rtl/pse_cdc_status.sv",
    "build/eco/src/rtl/pse_config.sv",
    "build/eco/src/rtl/pse_trigger.sv",
    "build/eco/src/rtl/pse_sweep.sv",
    "build/eco/src/rtl/pse_loader.sv",
    "build/eco/src/rtl/pse_feeder.sv",
    "build/eco/src/rtl/pse_top.sv"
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
      "build/eco/src/tb/pse_tb.sv"
    ],
    "inc": [],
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
      "+test=reset_apb",
      "+test=reset_both_random +verilator+rand+reset+2 +verilator+seed+5",
      "+test=random",
      "+test=triggers",
      "+test=registers +then=capture"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/pse_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "pse_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pse_top/config.mk",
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
