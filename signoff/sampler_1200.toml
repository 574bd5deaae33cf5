include = ["signoff/sampler_1200.limits.toml", "signoff/sampler_1200_power.toml"]
design = "designs/sampler_1200.json"

# Partition views: the final ones, or the placed ones for an early run (-D views=placed_views)
[vars]
views = "views"

[files]
synth = "build/sampler_1200/synth.v"
def = "build/sampler_1200/final.def"
gds = "build/sampler_1200/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sampler_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sampler_1200.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "lane"
lef = "build/lane_1200/$views/lane.lef"
gds = "build/lane_1200/final.gds"
lib = { slow = "build/lane_1200/$views/lane_slow.lib", fast = "build/lane_1200/$views/lane_fast.lib", typical = "build/lane_1200/$views/lane_typical.lib" }
report = "build/signoff/lane_1200/report.json"

[[macro]]
name = "filter"
lef = "build/filter_1200/$views/filter.lef"
gds = "build/filter_1200/final.gds"
lib = { slow = "build/filter_1200/$views/filter_slow.lib", fast = "build/filter_1200/$views/filter_fast.lib", typical = "build/filter_1200/$views/filter_typical.lib" }

# Scan ports in functional mode, where the chains carry no data but every port keeps a budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside reset pins, each synchronized on both edges by two flip-flops of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_block.request_q*"]
reason = "register request, a level held until the acknowledge returns, into the core's two-stage request synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.ack_q*"]
reason = "core acknowledge, a level held while the request is high, into the register block's two-stage acknowledge synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.held_write*", "u_register_block.held_address*", "u_register_block.held_data*"]
reason = "held direction, address and data, stable while the request is up and copied by the core at the synchronized rise of the request"

[[crossing]]
scheme = "qualified"
from = ["u_config.hold_data*"]
reason = "read holding register, loaded before the acknowledge rises and copied into the read data register at the synchronized acknowledge"

[[allow]]
what = "constant_output"
names = ["pix_data[48]", "pix_data[49]", "pix_data[50]", "pix_data[51]", "pix_data[52]", "pix_data[53]", "pix_data[54]", "pix_data[55]",
         "pix_data[56]", "pix_data[57]", "pix_data[58]", "pix_data[59]", "pix_data[60]", "pix_data[61]", "pix_data[62]", "pix_data[63]"]
reason = "alpha is the constant 1.0 of FP16, driven at the port"

# The full-range luma widening reverted in the built copy of the grade's RTL must fail the bench
[[fault]]
patch = "tests/cases/grade_revert_luma_range.patch"
fails = "bench"

# pix_ready dropped from the output register's select of the rebuilt skid buffer must fail the bench
[[fault]]
patch = "tests/cases/grade_skid_ready.patch"
fails = "bench"
