{
  "top": "tfo_top",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "tim_clk", "period_ns": 8.138, "target_ns": 8.138}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_tim_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tfo_tb",
    "files": ["tb/tfo_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=carriers",
      "+test=reset_core",
      "+test=reset_tim",
      "+test=backpressure",
      "+test=malformed",
      "+test=one_user",
      "+test=filter",
      "+test=scale",
      "+test=saturate",
      "+test=reuse",
      "+test=wide"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tfo_model.py",
  "macros": ["tfo_part", "fakeram_256x128", "fakeram7_128x64", "fakeram7_64x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/tfo_top/config.mk", "sdc": ["flow/constraints/tfo_top_func.sdc"]},
  "goal": {"figure": "bench_sustained_re_per_cycle", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 38.211, section 5.2.1 and section 6.4.1.1",
      "GFSK digital receiver based on CORDIC, section CORDIC Algorithm Principles"
    ]
  }
}
