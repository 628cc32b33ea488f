{
  "top": "lkf_top",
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
    "build/b0/rtl/lkf_part.sv",
    "build/b0/rtl/lkf_sync.sv",
    "build/b0/rtl/lkf_reset_ctrl.sv",
    "build/b0/rtl/lkf_reg_front.sv",
    "build/b0/rtl/lkf_reg_file.sv",
    "build/b0/rtl/lkf_load_broadcast.sv",
    "build/b0/rtl/lkf_spine.sv",
    "build/b0/rtl/lkf_bitmap_merge.sv",
    "build/b0/rtl/lkf_result_out.sv",
    "build/b0/rtl/lkf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lkf_top_tb",
    "files": [
      "tb/lkf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=registers +rev=B0",
      "+test=commit +rev=B0",
      "+test=merge +seed=1 +rev=B0",
      "+test=reset_core +seed=1 +rev=B0",
      "+test=reset_reg +seed=1 +rev=B0",
      "+test=reset_both +seed=2 +rev=B0",
      "+test=workload +rev=B0",
      "+test=patterns +rev=B0",
      "+test=tables +rev=B0",
      "+test=short +rev=B0",
      "+test=late_commit +rev=B0",
      "+test=late_pause +rev=B0"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lkf_model.py",
  "macros": [
    "fakeram_256x64",
    "lkf_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/lkf_top_func.sdc"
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
