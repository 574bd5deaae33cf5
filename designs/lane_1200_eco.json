{
  "top": "lane",
  "files": [
    "build/accuracy/src/rtl/sampler_pkg.sv",
    "build/accuracy/src/rtl/clock_gate.sv",
    "build/accuracy/src/rtl/coefficient_ram.sv",
    "build/accuracy/src/rtl/lane_unpack.sv",
    "build/accuracy/src/rtl/lane_matrix.sv",
    "build/accuracy/src/rtl/lane_index.sv",
    "build/accuracy/src/rtl/lane_evaluator.sv",
    "build/accuracy/src/rtl/lane_round.sv",
    "build/accuracy/src/rtl/lane_channel.sv",
    "build/accuracy/src/rtl/lane_config.sv",
    "build/accuracy/src/rtl/lane.sv"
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
    "top": "lane_tb",
    "files": [
      "build/accuracy/src/tb/lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/accuracy/src/tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=matrix",
      "+test=wrap",
      "+test=channels",
      "+test=config",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=exact",
      "+test=select +sram_distinct_ns=100",
      "+test=clamp"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/accuracy/src/model/sampler_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane_1200/config.mk",
    "sdc": [
      "constraints/lane_1200.sdc"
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
