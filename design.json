{
  "top": "overlap_refit",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/sram_64x256.v",
    "rtl/sram_256x32.v",
    "rtl/event_counter.v",
    "rtl/finder_input.v",
    "rtl/stub_buffer.v",
    "rtl/dup_matcher.v",
    "rtl/refit_lane.v",
    "rtl/solver_normalizer.v",
    "rtl/solver_window.v",
    "rtl/solver_divider.v",
    "rtl/fit_solver.v",
    "rtl/rank_bank.v",
    "rtl/rank_network.v",
    "rtl/apb_slave.v",
    "rtl/core_regs.v",
    "rtl/overlap_refit.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.134,
      "target_ns": 1.134
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "overlap_refit_tb",
    "files": [
      "tb/refit_model.sv",
      "tb/finder_traffic.sv",
      "tb/overlap_refit_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=skew",
      "+test=last",
      "+test=degenerate",
      "+test=overflow",
      "+test=errors",
      "+test=apb",
      "+test=resets",
      "+test=between",
      "+test=empty"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/refit_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
