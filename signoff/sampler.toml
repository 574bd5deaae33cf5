include = "signoff/sampler.limits.toml"
design = "designs/sampler.json"

[files]
synth = "build/sampler/synth.v"
def = "build/sampler/final.def"
gds = "build/sampler/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sampler.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sampler.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "lane"
lef = "build/lane/views/lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/views/lane_slow.lib", fast = "build/lane/views/lane_fast.lib", typical = "build/lane/views/lane_typical.lib" }

[[macro]]
name = "filter"
lef = "build/filter/views/filter.lef"
gds = "build/filter/final.gds"
lib = { slow = "build/filter/views/filter_slow.lib", fast = "build/filter/views/filter_fast.lib", typical = "build/filter/views/filter_typical.lib" }

# Scan ports in functional mode, where the chains carry no data but every port keeps a budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.282]
output_ns = [0.0, 0.282]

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
