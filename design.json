{
  "top": "lkf_top",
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
    "rtl/lkf_part.sv",
    "rtl/lkf_sync.sv",
    "rtl/lkf_reset_ctrl.sv",
    "rtl/lkf_reg_front.sv",
    "rtl/lkf_reg_file.sv",
    "rtl/lkf_load_broadcast.sv",
    "rtl/lkf_spine.sv",
    "rtl/lkf_bitmap_merge.sv",
    "rtl/lkf_result_out.sv",
    "rtl/lkf_top.sv"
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
      "+test=registers",
      "+test=commit",
      "+test=merge +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_reg +seed=1",
      "+test=reset_both +seed=2",
      "+test=workload",
      "+test=patterns",
      "+test=tables",
      "+test=short",
      "+test=late_commit",
      "+test=late_pause"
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
