include = "signoff/lane_1200.limits.toml"
design = "designs/lane_1200.json"

[files]
synth = "build/lane_1200/synth.v"
def = "build/lane_1200/final.def"
gds = "build/lane_1200/final.gds"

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

# The full-range luma widening reverted in the built copy of the grade's RTL must fail the bench
[[fault]]
patch = "tests/cases/grade_revert_luma_range.patch"
fails = "bench"
