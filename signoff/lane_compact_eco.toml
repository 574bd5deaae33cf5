include = ["signoff/lane_compact.limits.toml", "signoff/lane_common.toml"]
design = "designs/lane_compact_eco.json"

[vars]
constraints = "constraints/lane_eco.sdc"

[files]
synth = "build/lane_compact_eco/synth.v"
def = "build/lane_compact_eco/final.def"
gds = "build/lane_compact_eco/final.gds"

# The full-range fix is made in metal on the compact lane: spare cells are rewired on M1 to M4, and every
# cell, fill included, keeps its place, while M5, M6 and the cuts to them stay as they were
[frozen]
start = "build/lane_compact/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V4", "M5", "V5", "M6"]

# No stage is added, so the lane latency stays that of the closed lane
[[goal]]
figure = "bench_max_latency_cycles"
max = 14

# The full-range luma widening reverted in the built copy of the patched RTL must fail the bench
[[fault]]
patch = "tests/cases/eco_revert_luma_range.patch"
fails = "bench"
