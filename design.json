{
  "top": "ispica_mbs",
  "files": [
    "rtl/bank_slice.sv",
    "rtl/clock_gate.sv",
    "rtl/descriptor_buffer.sv",
    "rtl/egress_stage.sv",
    "rtl/flow_control.sv",
    "rtl/header_classifier.sv",
    "rtl/ingress_stage.sv",
    "rtl/ispica_mbs.sv",
    "rtl/keyword_matcher.sv",
    "rtl/match_resolver.sv",
    "rtl/part_tracker.sv",
    "rtl/reg_file.sv",
    "rtl/reg_port.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "ispica_mbs_tb",
    "files": [
      "model/mbs_model.sv",
      "tb/mbs_bench_pkg.sv",
      "tb/ispica_mbs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed,pop_last_lane",
      "+test=drop",
      "+test=abort",
      "+test=switch",
      "+test=backpressure",
      "+test=registers",
      "+test=reset_core,reset_read",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=random +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mbs_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/ispica_mbs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
