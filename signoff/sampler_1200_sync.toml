include = ["signoff/sampler_1200.limits.toml", "signoff/sampler_1200_power.toml"]
design = "designs/sampler_1200_sync.json"

# Partition views: the revised lane's final ones, as the revision's top reads them
[vars]
views = "views"
lane = "lane_1200_eco"

[files]
synth = "build/sampler_1200_sync/synth.v"
def = "build/sampler_1200_sync/final.def"
gds = "build/sampler_1200_sync/final.gds"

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
lef = "build/$lane/$views/lane.lef"
gds = "build/$lane/final.gds"
lib = { slow = "build/$lane/$views/lane_slow.lib", fast = "build/$lane/$views/lane_fast.lib", typical = "build/$lane/$views/lane_typical.lib" }
report = "build/signoff/$lane/report.json"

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
stages = 3
reason = "register request, a level held until the acknowledge returns, into the core's request synchronizer, whose third stage is a spare flip-flop"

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

# The third stage is a spare flip-flop that was on the revision's top already, so no cell moves and only the
# wiring below V4 changes
[frozen]
start = "build/sampler_1200_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "metal-only ECO on M1 to M4 and their vias"

# The new stage is on the register crossing, so texel-in to pixel-out stays 23 edges
[[goal]]
figure = "bench_max_latency_cycles"
max = 23

# The request synchronizer reverted to two stages in the built copy must fail the comparison with the RTL
[[fault]]
patch = "tests/cases/sync_two_stages.patch"
fails = "rtl"
