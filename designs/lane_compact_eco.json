{
  "top": "lane",
  "files": [
    "build/eco_range/src/rtl/sampler_pkg.sv",
    "build/eco_range/src/rtl/clock_gate.sv",
    "build/eco_range/src/rtl/coefficient_ram.sv",
    "build/eco_range/src/rtl/lane_unpack.sv",
    "build/eco_range/src/rtl/lane_matrix.sv",
    "build/eco_range/src/rtl/lane_index.sv",
    "build/eco_range/src/rtl/lane_evaluator.sv",
    "build/eco_range/src/rtl/lane_round.sv",
    "build/eco_range/src/rtl/lane_channel.sv",
    "build/eco_range/src/rtl/lane_config.sv",
    "build/eco_range/src/rtl/lane.sv"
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
      "build/eco_range/src/tb/lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco_range/src/tests/cases"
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
  "model": "build/eco_range/src/model/sampler_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane_compact/config.mk",
    "sdc": [
      "constraints/lane_eco.sdc"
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
