{
  "top": "filter",
  "files": [
    "rtl/sampler_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/filter_weights.sv",
    "rtl/filter_product.sv",
    "rtl/filter_blend.sv",
    "rtl/filter_normalize.sv",
    "rtl/filter_round.sv",
    "rtl/filter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
      "tb/filter_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "model/sampler_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/filter/config.mk",
    "sdc": [
      "constraints/filter.sdc"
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
