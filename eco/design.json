{
  "top": "attr_interp",
  "files": [
    "build/eco/src/rtl/alignment_amount.v",
    "build/eco/src/rtl/attr_decoder.v",
    "build/eco/src/rtl/attr_interp.v",
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/coef_store.v",
    "build/eco/src/rtl/fp32_add.v",
    "build/eco/src/rtl/fp32_mul.v",
    "build/eco/src/rtl/interp_ctrl.v",
    "build/eco/src/rtl/interp_lane.v",
    "build/eco/src/rtl/leading_zero_count.v",
    "build/eco/src/rtl/out_buffer.v",
    "build/eco/src/rtl/packet_parser.v",
    "build/eco/src/rtl/param_fifo.v",
    "build/eco/src/rtl/residency.v",
    "build/eco/src/rtl/setup_pipe.v",
    "build/eco/src/rtl/sram_256x128.v",
    "build/eco/src/rtl/sram_256x64.v",
    "build/eco/src/rtl/sync_2ff.v",
    "build/eco/src/rtl/two_term_product.v",
    "build/eco/src/rtl/vertex_store.v"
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
      "build/eco/src/tb/attr_interp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=frag_stalls +cases=build/eco/src/tests/cases",
      "+test=core_reset +cases=build/eco/src/tests/cases",
      "+test=fabric_reset +cases=build/eco/src/tests/cases",
      "+test=both_resets +cases=build/eco/src/tests/cases",
      "+test=k_sweep +cases=build/eco/src/tests/cases",
      "+test=tiles +cases=build/eco/src/tests/cases",
      "+test=fp_special +cases=build/eco/src/tests/cases",
      "+test=random_mix +seed=11 +cases=build/eco/src/tests/cases",
      "+test=invalid_config +cases=build/eco/src/tests/cases",
      "+test=early_release +cases=build/eco/src/tests/cases",
      "+test=setup_abort +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/attr_interp_model.py",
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
