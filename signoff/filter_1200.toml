include = "signoff/filter_1200.limits.toml"
design = "designs/filter_1200.json"

[files]
synth = "build/filter_1200/synth.v"
def = "build/filter_1200/final.def"
gds = "build/filter_1200/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/filter_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/filter_1200.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# Port budgets of the 1.2 GHz grade's partition budgets, as the SDC sets them
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.416]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.62]
output_ns = [0.0, 0.62]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "constant_output"
names = ["pixel_data[48]", "pixel_data[49]", "pixel_data[50]", "pixel_data[51]", "pixel_data[52]", "pixel_data[53]", "pixel_data[54]", "pixel_data[55]", "pixel_data[56]", "pixel_data[57]", "pixel_data[58]", "pixel_data[59]", "pixel_data[60]", "pixel_data[61]", "pixel_data[62]", "pixel_data[63]"]
reason = "alpha is always 1.0 (16'h3C00), as the pixel format defines it"

[[allow]]
what = "unread_input"
names = ["linear0_data[15]", "linear0_data[31]", "linear0_data[47]", "linear1_data[15]", "linear1_data[31]", "linear1_data[47]", "linear2_data[15]", "linear2_data[31]", "linear2_data[47]", "linear3_data[15]", "linear3_data[31]", "linear3_data[47]"]
reason = "the FP16 sign bits of the lane results, which are never negative, since a lane clamps results of zero and below to +0"
