{
  "top": "lkf_part",
  "files": [
    "rtl/lkf_pkg.sv",
    "rtl/lkf_clock_gate.sv",
    "rtl/lkf_table_bank.sv",
    "rtl/lkf_config.sv",
    "rtl/lkf_value_in.sv",
    "rtl/lkf_utf8_decode.sv",
    "rtl/lkf_fold_compact.sv",
    "rtl/lkf_range_map.sv",
    "rtl/lkf_bank_arbiter.sv",
    "rtl/lkf_gather.sv",
    "rtl/lkf_return.sv",
    "rtl/lkf_scatter.sv",
    "rtl/lkf_prefix_engine.sv",
    "rtl/lkf_suffix_engine.sv",
    "rtl/lkf_end_resolve.sv",
    "rtl/lkf_bitmap_pack.sv",
    "rtl/lkf_part.sv"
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
      "+test=rows",
      "+test=utf8",
      "+test=columns",
      "+test=barrier +seed=1",
      "+test=barrier +seed=2",
      "+test=conflicts",
      "+test=patterns",
      "+test=backpressure +seed=1",
      "+test=random +seed=3",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=workload"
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
