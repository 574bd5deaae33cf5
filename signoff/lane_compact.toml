include = ["signoff/lane_compact.limits.toml", "signoff/lane_common.toml"]
design = "designs/lane_compact.json"

[vars]
constraints = "constraints/lane_eco.sdc"

[files]
synth = "build/lane_compact/synth.v"
def = "build/lane_compact/final.def"
gds = "build/lane_compact/final.gds"

# No stage is added, so the lane latency stays that of the closed lane
[[goal]]
figure = "bench_max_latency_cycles"
max = 14

# The clamp reverted in the built copy of the patched RTL must fail the bench
[[fault]]
patch = "tests/cases/eco_revert_clamp.patch"
fails = "bench"
