{
  "top": "lkf_part",
  "files": [
    "build/b0/rtl/lkf_pkg.sv",
    "build/b0/rtl/lkf_clock_gate.sv",
    "build/b0/rtl/lkf_table_bank.sv",
    "build/b0/rtl/lkf_config.sv",
    "build/b0/rtl/lkf_value_in.sv",
    "build/b0/rtl/lkf_utf8_decode.sv",
    "build/b0/rtl/lkf_fold_compact.sv",
    "build/b0/rtl/lkf_range_map.sv",
    "build/b0/rtl/lkf_bank_arbiter.sv",
    "build/b0/rtl/lkf_gather.sv",
    "build/b0/rtl/lkf_return.sv",
    "build/b0/rtl/lkf_scatter.sv",
    "build/b0/rtl/lkf_prefix_engine.sv",
    "build/b0/rtl/lkf_suffix_engine.sv",
    "build/b0/rtl/lkf_end_resolve.sv",
    "build/b0/rtl/lkf_bitmap_pack.sv",
    "build/b0/rtl/lkf_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lkf_part_tb",
    "files": [
      "tb/lkf_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=rows +rev=B0",
      "+test=utf8 +rev=B0",
      "+test=columns +rev=B0",
      "+test=barrier +seed=1 +rev=B0",
      "+test=barrier +seed=2 +rev=B0",
      "+test=conflicts +rev=B0",
      "+test=patterns +rev=B0",
      "+test=backpressure +seed=1 +rev=B0",
      "+test=random +seed=3 +rev=B0",
      "+test=reset +seed=1 +rev=B0",
      "+test=reset +seed=2 +rev=B0",
      "+test=workload +rev=B0"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lkf_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lkf_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_words_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
