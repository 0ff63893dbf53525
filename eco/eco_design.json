{
  "top": "xhci_sched",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/intake_fifo.sv",
    "rtl/event_arbiter.sv",
    "rtl/context_bank.sv",
    "rtl/context_pipe.sv",
    "rtl/ready_lists.sv",
    "rtl/burst_scheduler.sv",
    "rtl/burst_tracker.sv",
    "rtl/completion_intake.sv",
    "rtl/doorbell_intake.sv",
    "rtl/reg_block.sv",
    "rtl/xhci_sched.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "link_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "link_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "xhci_sched_tb",
    "files": ["tb/xhci_sched_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=stream_one",
      "+test=stream_two",
      "+test=latency",
      "+test=park_revive +case=tests/cases/park_revive.hex",
      "+test=same_endpoint +case=tests/cases/same_endpoint.hex",
      "+test=collisions",
      "+test=credits +case=tests/cases/credits.hex",
      "+test=backpressure",
      "+test=registers +case=tests/cases/registers.hex",
      "+test=reset_core",
      "+test=reset_link"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/xhci_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
