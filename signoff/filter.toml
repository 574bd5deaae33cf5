include = "signoff/filter.limits.toml"
design = "designs/filter.json"

[files]
synth = "build/filter/synth.v"
def = "build/filter/final.def"
gds = "build/filter/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/filter.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/filter.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# Port budgets of the specification's partition budgets, as the SDC sets them
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.706]
output_ns = [0.0, 0.706]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4.0
