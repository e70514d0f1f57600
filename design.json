{
  "top": "qru",
  "files": [
    "rtl/qru_pkg.sv",
    "rtl/qru_clock_gate.sv",
    "rtl/qru_sram_256x128.sv",
    "rtl/qru_sram_256x64.sv",
    "rtl/qru_sram_64x256.sv",
    "rtl/qru_bank_ctrl.sv",
    "rtl/qru_colbuf_ctrl.sv",
    "rtl/qru_ingress.sv",
    "rtl/qru_egress.sv",
    "rtl/qru_lzc.sv",
    "rtl/qru_invsqrt.sv",
    "rtl/qru_recip.sv",
    "rtl/qru_scalar.sv",
    "rtl/qru_lane.sv",
    "rtl/qru_lane_array.sv",
    "rtl/qru_sequencer.sv",
    "rtl/qru.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.889, "target_ns": 0.889}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "qru_tb",
    "files": ["tb/qru_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=1 +kit_memories",
      "+test=backpressure +seed=2 +kit_memories",
      "+test=edges",
      "+test=review",
      "+test=malformed",
      "+test=colbuf",
      "+test=colbuf_stale",
      "+test=pass_through",
      "+test=reset",
      "+test=stall_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qru_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/qru_func.sdc"]},
  "goal": {"figure": "bench_tone_budget_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
