{
  "top": "filter",
  "files": [
    "build/grade/src/rtl/sampler_pkg.sv",
    "build/grade/src/rtl/clock_gate.sv",
    "build/grade/src/rtl/filter_weights.sv",
    "build/grade/src/rtl/filter_product.sv",
    "build/grade/src/rtl/filter_blend.sv",
    "build/grade/src/rtl/filter_normalize.sv",
    "build/grade/src/rtl/filter_round.sv",
    "build/grade/src/rtl/filter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "filter_tb",
    "files": [
      "build/grade/src/tb/filter_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/grade/src/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=range"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/grade/src/model/sampler_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/filter_1200/config.mk",
    "sdc": [
      "constraints/filter_1200.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
