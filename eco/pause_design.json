{
  "top": "xhci_sched",
  "files": [
    "build/pause/src/rtl/sync_2ff.sv",
    "build/pause/src/rtl/reset_sync.sv",
    "build/pause/src/rtl/clock_gate.sv",
    "build/pause/src/rtl/intake_fifo.sv",
    "build/pause/src/rtl/event_arbiter.sv",
    "build/pause/src/rtl/context_bank.sv",
    "build/pause/src/rtl/context_pipe.sv",
    "build/pause/src/rtl/ready_lists.sv",
    "build/pause/src/rtl/burst_scheduler.sv",
    "build/pause/src/rtl/burst_tracker.sv",
    "build/pause/src/rtl/completion_intake.sv",
    "build/pause/src/rtl/doorbell_intake.sv",
    "build/pause/src/rtl/reg_block.sv",
    "build/pause/src/rtl/xhci_sched.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "link_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xhci_sched_tb",
    "files": [
      "build/pause/src/tb/xhci_sched_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/pause/src/tests/cases"
    ],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=stream_one,stream_two",
      "+test=latency,backpressure",
      "+test=park_revive +case=build/pause/src/tests/cases/park_revive.hex",
      "+test=same_endpoint +case=build/pause/src/tests/cases/same_endpoint.hex",
      "+test=collisions",
      "+test=credits +case=build/pause/src/tests/cases/credits.hex",
      "+test=registers +case=build/pause/src/tests/cases/registers.hex",
      "+test=reset_core,reset_link,pause_reset",
      "+test=pause_traffic",
      "+test=pause_order +case=build/pause/src/tests/cases/port_pause.hex",
      "+test=pause_drops"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/pause/src/model/xhci_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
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
