{
  "top": "rrp_top",
  "files": [
    "rtl/rrp_pkg.sv",
    "rtl/rrp_sram_256x128.sv",
    "rtl/rrp_sram_256x64.sv",
    "rtl/rrp_regfile_128x64.sv",
    "rtl/rrp_regfile_32x46.sv",
    "rtl/rrp_sync.sv",
    "rtl/rrp_reset_sync.sv",
    "rtl/rrp_clock_gate.sv",
    "rtl/rrp_lane.sv",
    "rtl/rrp_lane_compare.sv",
    "rtl/rrp_lane_decide.sv",
    "rtl/rrp_lane_regs.sv",
    "rtl/rrp_learner.sv",
    "rtl/rrp_learner_intake.sv",
    "rtl/rrp_learner_pipeline.sv",
    "rtl/rrp_learner_queue.sv",
    "rtl/rrp_learner_regs.sv",
    "rtl/rrp_learner_row.sv",
    "rtl/rrp_learner_tokens.sv",
    "rtl/rrp_learner_walker.sv",
    "rtl/rrp_top.sv",
    "rtl/rrp_top_merge.sv",
    "rtl/rrp_top_pkt_stage.sv",
    "rtl/rrp_top_qd.sv",
    "rtl/rrp_top_regs.sv",
    "rtl/rrp_top_reset.sv",
    "rtl/rrp_top_slot.sv",
    "rtl/rrp_top_west.sv",
    "rtl/rrp_ring_stop.sv",
    "rtl/rrp_ring_stop_core.sv",
    "rtl/rrp_ring_stop_ring.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rrp_tb",
    "files": [
      "tb/rrp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=forward",
      "+test=learn",
      "+test=src_high",
      "+test=static_aging",
      "+test=flush",
      "+test=ring",
      "+test=ring_reset",
      "+test=core_reset",
      "+test=reset_min",
      "+test=protocol",
      "+test=review"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rrp_model.py",
  "macros": [
    "rrp_lane",
    "rrp_learner",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rrp_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
