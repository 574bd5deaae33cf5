include = ["signoff/sampler_compact.limits.toml", "signoff/sampler_common.toml", "signoff/sampler_compact_power.toml"]
design = "designs/sampler_compact_eco.json"

# Views, GDS and sign-off run of the compact lane after its metal-only change, in all four placements
[vars]
views = "views"
lane = "lane_compact_eco"

[files]
synth = "build/sampler_compact/synth.v"
def = "build/sampler_compact_eco/final.def"
gds = "build/sampler_compact_eco/final.gds"

# The top itself is not changed: its layout is written out again from the compact database, and only the
# lane's GDS and views differ
[frozen]
start = "build/sampler_compact/final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]

# No stage is added, so texel-in to pixel-out stays 23 edges
[[goal]]
figure = "bench_max_latency_cycles"
max = 23

# The full-range luma widening reverted in the built copy of the patched RTL must fail the bench
[[fault]]
patch = "tests/cases/eco_revert_luma_range.patch"
fails = "bench"
