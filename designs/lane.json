{
  "top": "lane",
  "files": [
    "rtl/sampler_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/coefficient_ram.sv",
    "rtl/lane_unpack.sv",
    "rtl/lane_matrix.sv",
    "rtl/lane_index.sv",
    "rtl/lane_evaluator.sv",
    "rtl/lane_round.sv",
    "rtl/lane_channel.sv",
    "rtl/lane_config.sv",
    "rtl/lane.sv"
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
    "top": "lane_tb",
    "files": [
      "tb/lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=select +sram_distinct_ns=100"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sampler_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/lane.sdc"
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
