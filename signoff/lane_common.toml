# Lane settings shared by the closed and the revised lane

[[mode]]
name = "func"
sdc = ["$constraints"]

[[mode]]
name = "shift"
sdc = ["$constraints"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# Port budgets of the specification's partition budgets, as the SDC sets them
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.037, 3.5]
output_ns = [-0.015, 3.5]

[[timing.port]]
name = ["advance", "rst_n"]
input_ns = [0.037, 0.7]

[[timing.port]]
name = ["*"]
input_ns = [0.037, 0.45]
output_ns = [-0.015, 0.65]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 19.5
