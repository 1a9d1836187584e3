{
  "top": "tfo_part",
  "files": [
    "rtl/tfo_part.sv",
    "rtl/tfo_part_accum.sv",
    "rtl/tfo_part_corr.sv",
    "rtl/tfo_part_despread.sv",
    "rtl/tfo_part_prb_store.sv",
    "rtl/tfo_part_readout.sv",
    "rtl/tfo_part_rotator.sv",
    "rtl/tfo_sram_256x128.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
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
    "top": "tfo_tb",
    "files": [
      "rtl/tfo_clock_gate.sv",
      "rtl/tfo_combine.sv",
      "rtl/tfo_cordic_vec.sv",
      "rtl/tfo_dmrs_gen.sv",
      "rtl/tfo_estimate.sv",
      "rtl/tfo_fanout.sv",
      "rtl/tfo_freq_filter.sv",
      "rtl/tfo_in_port.sv",
      "rtl/tfo_out_merge.sv",
      "rtl/tfo_phase_gen.sv",
      "rtl/tfo_report.sv",
      "rtl/tfo_reset_sync.sv",
      "rtl/tfo_slot_seq.sv",
      "rtl/tfo_sram_128x64.sv",
      "rtl/tfo_sram_256x64.sv",
      "rtl/tfo_sram_64x256.sv",
      "rtl/tfo_strobe_sync.sv",
      "rtl/tfo_sync_bit.sv",
      "rtl/tfo_top.sv",
      "rtl/tfo_user_table.sv",
      "tb/tfo_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_part_0",
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=wide"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tfo_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {"config": "flow/tfo_part/config.mk", "sdc": ["flow/constraints/tfo_part_func.sdc"]},
  "goal": {
    "figure": "bench_sustained_re_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "GFSK digital receiver based on CORDIC, section CORDIC Algorithm Principles",
      "3GPP TS 38.211, section 5.2.1 and section 6.4.1.1"
    ]
  }
}
