include = ["signoff/lane.limits.toml", "signoff/lane_common.toml"]
design = "designs/lane_eco.json"

[vars]
constraints = "constraints/lane_eco.sdc"

[files]
synth = "build/lane_eco/synth.v"
def = "build/lane_eco/final.def"
gds = "build/lane_eco/final.gds"

# The revised lane keeps the closed lane's ports, pins, outline, clock tree and placement
[frozen]
start = "build/lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# No stage is added, so the lane latency stays that of the closed lane
[[goal]]
figure = "bench_max_latency_cycles"
max = 14

# The clamp reverted in the built copy of the patched RTL must fail the bench
[[fault]]
patch = "tests/cases/eco_revert_clamp.patch"
fails = "bench"
