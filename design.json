{
  "top": "jird_mvre",
  "files": [
    "rtl/jird_pkg.sv",
    "rtl/above_left_store.sv",
    "rtl/amvp_builder.sv",
    "rtl/candidate_output.sv",
    "rtl/candidate_store.sv",
    "rtl/clock_gate.sv",
    "rtl/collocated_store.sv",
    "rtl/config_regs.sv",
    "rtl/context_cost.sv",
    "rtl/cost_lane.sv",
    "rtl/cu_intake.sv",
    "rtl/hyp_intake.sv",
    "rtl/left_column_store.sv",
    "rtl/merge_builder.sv",
    "rtl/merge_cost.sv",
    "rtl/neighbor_store.sv",
    "rtl/predictor_table.sv",
    "rtl/rate_output.sv",
    "rtl/reciprocal_table.sv",
    "rtl/reset_sync.sv",
    "rtl/signal_copy.sv",
    "rtl/ring_node.sv",
    "rtl/sram_128x128.sv",
    "rtl/sram_256x96.sv",
    "rtl/sync_cell.sv",
    "rtl/jird_mvre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
    "top": "jird_mvre_tb",
    "files": [
      "model/jird_model_pkg.sv",
      "tb/jird_traffic_pkg.sv",
      "tb/jird_mvre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=short_cu",
      "+test=shapes",
      "+test=directed",
      "+test=ahead",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=reset +seed=1",
      "+test=reset +seed=2 +ring_phase_ns=7.9",
      "+test=ring"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/jird_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hypothesis_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
