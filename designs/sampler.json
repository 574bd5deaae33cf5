{
  "top": "sampler",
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
    "rtl/lane.sv",
    "rtl/filter_weights.sv",
    "rtl/filter_product.sv",
    "rtl/filter_blend.sv",
    "rtl/filter_normalize.sv",
    "rtl/filter_round.sv",
    "rtl/filter.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sampler_input.sv",
    "rtl/sampler_weight_delay.sv",
    "rtl/sampler_output.sv",
    "rtl/sampler_register_block.sv",
    "rtl/sampler_config.sv",
    "rtl/sampler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
      "tb/sampler_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "model/sampler_model.py",
  "macros": [
    "fakeram7_128x64",
    "lane",
    "filter"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sampler/config.mk",
    "sdc": [
      "constraints/sampler.sdc"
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
