{
  "top": "sampler",
  "files": [
    "build/sync/src/rtl/sampler_pkg.sv",
    "build/sync/src/rtl/clock_gate.sv",
    "build/sync/src/rtl/coefficient_ram.sv",
    "build/sync/src/rtl/lane_unpack.sv",
    "build/sync/src/rtl/lane_matrix.sv",
    "build/sync/src/rtl/lane_index.sv",
    "build/sync/src/rtl/lane_evaluator.sv",
    "build/sync/src/rtl/lane_round.sv",
    "build/sync/src/rtl/lane_channel.sv",
    "build/sync/src/rtl/lane_config.sv",
    "build/sync/src/rtl/lane.sv",
    "build/sync/src/rtl/filter_weights.sv",
    "build/sync/src/rtl/filter_product.sv",
    "build/sync/src/rtl/filter_blend.sv",
    "build/sync/src/rtl/filter_normalize.sv",
    "build/sync/src/rtl/filter_round.sv",
    "build/sync/src/rtl/filter.sv",
    "build/sync/src/rtl/synchronizer.sv",
    "build/sync/src/rtl/reset_synchronizer.sv",
    "build/sync/src/rtl/sampler_input.sv",
    "build/sync/src/rtl/sampler_weight_delay.sv",
    "build/sync/src/rtl/sampler_output.sv",
    "build/sync/src/rtl/sampler_register_block.sv",
    "build/sync/src/rtl/sampler_config.sv",
    "build/sync/src/rtl/sampler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sampler_tb",
    "files": [
      "build/sync/src/tb/sampler_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/sync/src/tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +seed=3",
      "+test=formats +seed=4",
      "+test=exact +seed=11",
      "+test=model +seed=12",
      "+test=matrix +seed=5",
      "+test=config +seed=6",
      "+test=cfg_reset +seed=7",
      "+test=core_reset +seed=8",
      "+test=reset_length +seed=9",
      "+test=reset_length +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/sync/src/model/sampler_model.py",
  "macros": [
    "fakeram7_128x64",
    "lane",
    "filter"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sampler_1200/config.mk",
    "sdc": [
      "constraints/sampler_1200.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
