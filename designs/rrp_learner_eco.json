{
  "top": "rrp_learner",
  "files": [
    "build/eco/src/rtl/rrp_pkg.sv",
    "build/eco/src/rtl/rrp_sram_256x128.sv",
    "build/eco/src/rtl/rrp_sram_256x64.sv",
    "build/eco/src/rtl/rrp_regfile_128x64.sv",
    "build/eco/src/rtl/rrp_regfile_32x46.sv",
    "build/eco/src/rtl/rrp_sync.sv",
    "build/eco/src/rtl/rrp_reset_sync.sv",
    "build/eco/src/rtl/rrp_clock_gate.sv",
    "build/eco/src/rtl/rrp_learner.sv",
    "build/eco/src/rtl/rrp_learner_intake.sv",
    "build/eco/src/rtl/rrp_learner_pipeline.sv",
    "build/eco/src/rtl/rrp_learner_queue.sv",
    "build/eco/src/rtl/rrp_learner_regs.sv",
    "build/eco/src/rtl/rrp_learner_row.sv",
    "build/eco/src/rtl/rrp_learner_tokens.sv",
    "build/eco/src/rtl/rrp_learner_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rrp_tb",
    "files": [
      "build/eco/src/rtl/rrp_lane.sv",
      "build/eco/src/rtl/rrp_lane_compare.sv",
      "build/eco/src/rtl/rrp_lane_decide.sv",
      "build/eco/src/rtl/rrp_lane_regs.sv",
      "build/eco/src/rtl/rrp_top.sv",
      "build/eco/src/rtl/rrp_top_merge.sv",
      "build/eco/src/rtl/rrp_top_pkt_stage.sv",
      "build/eco/src/rtl/rrp_top_qd.sv",
      "build/eco/src/rtl/rrp_top_regs.sv",
      "build/eco/src/rtl/rrp_top_reset.sv",
      "build/eco/src/rtl/rrp_top_slot.sv",
      "build/eco/src/rtl/rrp_top_west.sv",
      "build/eco/src/rtl/rrp_ring_stop.sv",
      "build/eco/src/rtl/rrp_ring_stop_core.sv",
      "build/eco/src/rtl/rrp_ring_stop_ring.sv",
      "build/eco/src/tb/rrp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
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
    ],
    "instance": "dut.u_learner"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/rrp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rrp_learner.sdc"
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
