{
  "top": "attr_interp",
  "files": [
    "rtl/alignment_amount.v",
    "rtl/attr_decoder.v",
    "rtl/attr_interp.v",
    "rtl/clock_gate.v",
    "rtl/coef_store.v",
    "rtl/fp32_add.v",
    "rtl/fp32_mul.v",
    "rtl/interp_ctrl.v",
    "rtl/interp_lane.v",
    "rtl/leading_zero_count.v",
    "rtl/out_buffer.v",
    "rtl/packet_parser.v",
    "rtl/param_fifo.v",
    "rtl/residency.v",
    "rtl/setup_pipe.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x64.v",
    "rtl/sync_2ff.v",
    "rtl/two_term_product.v",
    "rtl/vertex_store.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "attr_interp_tb",
    "files": [
      "tb/attr_interp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=frag_stalls",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=k_sweep",
      "+test=tiles",
      "+test=fp_special",
      "+test=random_mix +seed=11",
      "+test=invalid_config",
      "+test=early_release",
      "+test=setup_abort"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/attr_interp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
