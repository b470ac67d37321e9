{
  "top": "pse_top_128x64",
  "files": [
    "rtl/pse_pkg.sv",
    "rtl/pse_part_128x64.sv",
    "rtl/pse_clock_gate.sv",
    "rtl/pse_tie.sv",
    "rtl/pse_sync.sv",
    "rtl/pse_reset_relay.sv",
    "rtl/pse_sram_1024x64.sv",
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
    "rtl/pse_top_128x64.sv"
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
    "defines": [
      "PSE_PART_128X64"
    ],
    "data": [
      "tests/cases_128x64"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=deadtime",
      "+test=loader",
      "+test=config_phase +pclk_phase_ps=0",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_refresh",
      "+test=reset_both_random +verilator+rand+reset+2 +verilator+seed+5",
      "+test=random",
      "+test=triggers",
      "+test=registers +then=capture"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pse_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "pse_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/head/pse_top_128x64/config.mk",
    "sdc": [
      "constraints/pse_top_128x64.sdc"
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
