{
  "top": "tsa_top",
  "files": [
    "rtl/lib/tsa_capture_ram.v",
    "rtl/lib/tsa_log_ram.v",
    "rtl/lib/tsa_clock_gate.v",
    "rtl/lib/tsa_sync.v",
    "rtl/lib/tsa_reset_sync.v",
    "rtl/lane/*.v",
    "rtl/estimator/*.v",
    "rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tsa_tb",
    "files": [
      "tb/tsa_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=estimate_offsets",
      "+test=contention",
      "+test=slow_rate",
      "+test=registers",
      "+test=core_reset_stopped,core_reset,core_reset_error",
      "+test=ahb_reset,ahb_reset_queued,ahb_reset_three,ahb_reset_clocks,ahb_reset_stopped,ahb_reset_full",
      "+test=gates",
      "+test=bad_reader",
      "+test=delay_range",
      "+test=exact_cells",
      "+test=last_entry"
    ]
  },
  "spec": "doc/plan.rst",
  "model": [
    "model/lane_model.py",
    "model/estimator_model.py"
  ],
  "macros": [
    "fakeram7_64x28",
    "fakeram7_256x32",
    "tsa_lane",
    "tsa_estimator"
  ],
  "flow": {
    "config": "flow/tsa_top/config.mk",
    "sdc": [
      "constraints/tsa_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_samples_per_cycle",
    "claimed": null
  },
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
