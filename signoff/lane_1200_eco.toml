include = ["signoff/lane_1200.limits.toml", "signoff/lane_1200_eco_removed.toml"]
design = "designs/lane_1200_eco.json"

[files]
synth = "build/lane_1200_eco/synth.v"
def = "build/lane_1200_eco/final.def"
gds = "build/lane_1200_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_1200.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# Port budgets of the 1.2 GHz grade's partition budgets, as the SDC sets them
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.037, 3.5]
output_ns = [-0.015, 3.5]

[[timing.port]]
name = ["advance", "rst_n"]
input_ns = [0.037, 0.62]

[[timing.port]]
name = ["*"]
input_ns = [0.037, 0.4]
output_ns = [-0.015, 0.56]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 19.5

# The revised index replaces the grade's index logic beside its SRAMs, and every other cell keeps its place.
# The removed cells are listed in the included exceptions, which the lane's ECO writes.
[frozen]
start = "build/lane_1200/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# No stage is added, so the lane latency stays that of the grade
[[goal]]
figure = "bench_max_latency_cycles"
max = 14

# The segment map reverted to four segments an octave in the built copy must fail the bench
[[fault]]
patch = "tests/cases/accuracy_revert_map.patch"
fails = "bench"
