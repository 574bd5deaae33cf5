include = ["signoff/sampler_compact.limits.toml", "signoff/sampler_common.toml", "signoff/sampler_compact_power.toml"]
design = "designs/sampler_compact.json"

# Views, GDS and sign-off run of the compact lane in all four placements
[vars]
views = "views"
lane = "lane_compact"

[files]
synth = "build/sampler_compact/synth.v"
def = "build/sampler_compact/final.def"
gds = "build/sampler_compact/final.gds"

# No stage is added, so texel-in to pixel-out stays 23 edges
[[goal]]
figure = "bench_max_latency_cycles"
max = 23

# The clamp reverted in the built copy of the patched RTL must fail the bench
[[fault]]
patch = "tests/cases/eco_revert_clamp.patch"
fails = "bench"
