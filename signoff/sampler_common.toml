# Sampler settings shared by the closed sampler and the sampler with the revised lane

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
lef = "build/$lane/$views/lane.lef"
gds = "build/$lane/final.gds"
lib = { slow = "build/$lane/$views/lane_slow.lib", fast = "build/$lane/$views/lane_fast.lib", typical = "build/$lane/$views/lane_typical.lib" }
report = "build/signoff/$lane/report.json"

[[macro]]
name = "filter"
lef = "build/filter/$views/filter.lef"
gds = "build/filter/final.gds"
lib = { slow = "build/filter/$views/filter_slow.lib", fast = "build/filter/$views/filter_fast.lib", typical = "build/filter/$views/filter_typical.lib" }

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

# Bumps at a 43.2 um pitch for each rail, the two rails staggered, each bump centred between two straps of
# its rail and feeding both at four points along its 16 um pad
[power]
sources.VDD = [
  ["M9", 8.64, 15.6], ["M9", 8.64, 19.6], ["M9", 8.64, 23.6], ["M9", 8.64, 27.6], ["M9", 8.64, 58.8], ["M9", 8.64, 62.8],
  ["M9", 8.64, 66.8], ["M9", 8.64, 70.8], ["M9", 8.64, 102.0], ["M9", 8.64, 106.0], ["M9", 8.64, 110.0], ["M9", 8.64, 114.0],
  ["M9", 8.64, 145.2], ["M9", 8.64, 149.2], ["M9", 8.64, 153.2], ["M9", 8.64, 157.2], ["M9", 19.44, 15.6], ["M9", 19.44, 19.6],
  ["M9", 19.44, 23.6], ["M9", 19.44, 27.6], ["M9", 19.44, 58.8], ["M9", 19.44, 62.8], ["M9", 19.44, 66.8], ["M9", 19.44, 70.8],
  ["M9", 19.44, 102.0], ["M9", 19.44, 106.0], ["M9", 19.44, 110.0], ["M9", 19.44, 114.0], ["M9", 19.44, 145.2], ["M9", 19.44, 149.2],
  ["M9", 19.44, 153.2], ["M9", 19.44, 157.2], ["M9", 51.84, 15.6], ["M9", 51.84, 19.6], ["M9", 51.84, 23.6], ["M9", 51.84, 27.6],
  ["M9", 51.84, 58.8], ["M9", 51.84, 62.8], ["M9", 51.84, 66.8], ["M9", 51.84, 70.8], ["M9", 51.84, 102.0], ["M9", 51.84, 106.0],
  ["M9", 51.84, 110.0], ["M9", 51.84, 114.0], ["M9", 51.84, 145.2], ["M9", 51.84, 149.2], ["M9", 51.84, 153.2], ["M9", 51.84, 157.2],
  ["M9", 62.64, 15.6], ["M9", 62.64, 19.6], ["M9", 62.64, 23.6], ["M9", 62.64, 27.6], ["M9", 62.64, 58.8], ["M9", 62.64, 62.8],
  ["M9", 62.64, 66.8], ["M9", 62.64, 70.8], ["M9", 62.64, 102.0], ["M9", 62.64, 106.0], ["M9", 62.64, 110.0], ["M9", 62.64, 114.0],
  ["M9", 62.64, 145.2], ["M9", 62.64, 149.2], ["M9", 62.64, 153.2], ["M9", 62.64, 157.2], ["M9", 95.04, 15.6], ["M9", 95.04, 19.6],
  ["M9", 95.04, 23.6], ["M9", 95.04, 27.6], ["M9", 95.04, 58.8], ["M9", 95.04, 62.8], ["M9", 95.04, 66.8], ["M9", 95.04, 70.8],
  ["M9", 95.04, 102.0], ["M9", 95.04, 106.0], ["M9", 95.04, 110.0], ["M9", 95.04, 114.0], ["M9", 95.04, 145.2], ["M9", 95.04, 149.2],
  ["M9", 95.04, 153.2], ["M9", 95.04, 157.2], ["M9", 105.84, 15.6], ["M9", 105.84, 19.6], ["M9", 105.84, 23.6], ["M9", 105.84, 27.6],
  ["M9", 105.84, 58.8], ["M9", 105.84, 62.8], ["M9", 105.84, 66.8], ["M9", 105.84, 70.8], ["M9", 105.84, 102.0], ["M9", 105.84, 106.0],
  ["M9", 105.84, 110.0], ["M9", 105.84, 114.0], ["M9", 105.84, 145.2], ["M9", 105.84, 149.2], ["M9", 105.84, 153.2], ["M9", 105.84, 157.2],
  ["M9", 138.24, 15.6], ["M9", 138.24, 19.6], ["M9", 138.24, 23.6], ["M9", 138.24, 27.6], ["M9", 138.24, 58.8], ["M9", 138.24, 62.8],
  ["M9", 138.24, 66.8], ["M9", 138.24, 70.8], ["M9", 138.24, 102.0], ["M9", 138.24, 106.0], ["M9", 138.24, 110.0], ["M9", 138.24, 114.0],
  ["M9", 138.24, 145.2], ["M9", 138.24, 149.2], ["M9", 138.24, 153.2], ["M9", 138.24, 157.2], ["M9", 149.04, 15.6], ["M9", 149.04, 19.6],
  ["M9", 149.04, 23.6], ["M9", 149.04, 27.6], ["M9", 149.04, 58.8], ["M9", 149.04, 62.8], ["M9", 149.04, 66.8], ["M9", 149.04, 70.8],
  ["M9", 149.04, 102.0], ["M9", 149.04, 106.0], ["M9", 149.04, 110.0], ["M9", 149.04, 114.0], ["M9", 149.04, 145.2], ["M9", 149.04, 149.2],
  ["M9", 149.04, 153.2], ["M9", 149.04, 157.2], ["M9", 181.44, 15.6], ["M9", 181.44, 19.6], ["M9", 181.44, 23.6], ["M9", 181.44, 27.6],
  ["M9", 181.44, 58.8], ["M9", 181.44, 62.8], ["M9", 181.44, 66.8], ["M9", 181.44, 70.8], ["M9", 181.44, 102.0], ["M9", 181.44, 106.0],
  ["M9", 181.44, 110.0], ["M9", 181.44, 114.0], ["M9", 181.44, 145.2], ["M9", 181.44, 149.2], ["M9", 181.44, 153.2], ["M9", 181.44, 157.2],
  ["M9", 192.24, 15.6], ["M9", 192.24, 19.6], ["M9", 192.24, 23.6], ["M9", 192.24, 27.6], ["M9", 192.24, 58.8], ["M9", 192.24, 62.8],
  ["M9", 192.24, 66.8], ["M9", 192.24, 70.8], ["M9", 192.24, 102.0], ["M9", 192.24, 106.0], ["M9", 192.24, 110.0], ["M9", 192.24, 114.0],
  ["M9", 192.24, 145.2], ["M9", 192.24, 149.2], ["M9", 192.24, 153.2], ["M9", 192.24, 157.2], ["M9", 224.64, 15.6], ["M9", 224.64, 19.6],
  ["M9", 224.64, 23.6], ["M9", 224.64, 27.6], ["M9", 224.64, 58.8], ["M9", 224.64, 62.8], ["M9", 224.64, 66.8], ["M9", 224.64, 70.8],
  ["M9", 224.64, 102.0], ["M9", 224.64, 106.0], ["M9", 224.64, 110.0], ["M9", 224.64, 114.0], ["M9", 224.64, 145.2], ["M9", 224.64, 149.2],
  ["M9", 224.64, 153.2], ["M9", 224.64, 157.2], ["M9", 235.44, 15.6], ["M9", 235.44, 19.6], ["M9", 235.44, 23.6], ["M9", 235.44, 27.6],
  ["M9", 235.44, 58.8], ["M9", 235.44, 62.8], ["M9", 235.44, 66.8], ["M9", 235.44, 70.8], ["M9", 235.44, 102.0], ["M9", 235.44, 106.0],
  ["M9", 235.44, 110.0], ["M9", 235.44, 114.0], ["M9", 235.44, 145.2], ["M9", 235.44, 149.2], ["M9", 235.44, 153.2], ["M9", 235.44, 157.2],
  ["M9", 267.84, 15.6], ["M9", 267.84, 19.6], ["M9", 267.84, 23.6], ["M9", 267.84, 27.6], ["M9", 267.84, 58.8], ["M9", 267.84, 62.8],
  ["M9", 267.84, 66.8], ["M9", 267.84, 70.8], ["M9", 267.84, 102.0], ["M9", 267.84, 106.0], ["M9", 267.84, 110.0], ["M9", 267.84, 114.0],
  ["M9", 267.84, 145.2], ["M9", 267.84, 149.2], ["M9", 267.84, 153.2], ["M9", 267.84, 157.2], ["M9", 278.64, 15.6], ["M9", 278.64, 19.6],
  ["M9", 278.64, 23.6], ["M9", 278.64, 27.6], ["M9", 278.64, 58.8], ["M9", 278.64, 62.8], ["M9", 278.64, 66.8], ["M9", 278.64, 70.8],
  ["M9", 278.64, 102.0], ["M9", 278.64, 106.0], ["M9", 278.64, 110.0], ["M9", 278.64, 114.0], ["M9", 278.64, 145.2], ["M9", 278.64, 149.2],
  ["M9", 278.64, 153.2], ["M9", 278.64, 157.2], ["M9", 311.04, 15.6], ["M9", 311.04, 19.6], ["M9", 311.04, 23.6], ["M9", 311.04, 27.6],
  ["M9", 311.04, 58.8], ["M9", 311.04, 62.8], ["M9", 311.04, 66.8], ["M9", 311.04, 70.8], ["M9", 311.04, 102.0], ["M9", 311.04, 106.0],
  ["M9", 311.04, 110.0], ["M9", 311.04, 114.0], ["M9", 311.04, 145.2], ["M9", 311.04, 149.2], ["M9", 311.04, 153.2], ["M9", 311.04, 157.2],
  ["M9", 321.84, 15.6], ["M9", 321.84, 19.6], ["M9", 321.84, 23.6], ["M9", 321.84, 27.6], ["M9", 321.84, 58.8], ["M9", 321.84, 62.8],
  ["M9", 321.84, 66.8], ["M9", 321.84, 70.8], ["M9", 321.84, 102.0], ["M9", 321.84, 106.0], ["M9", 321.84, 110.0], ["M9", 321.84, 114.0],
  ["M9", 321.84, 145.2], ["M9", 321.84, 149.2], ["M9", 321.84, 153.2], ["M9", 321.84, 157.2]]
sources.VSS = [
  ["M9", 24.84, 37.2], ["M9", 24.84, 41.2], ["M9", 24.84, 45.2], ["M9", 24.84, 49.2], ["M9", 24.84, 80.4], ["M9", 24.84, 84.4],
  ["M9", 24.84, 88.4], ["M9", 24.84, 92.4], ["M9", 24.84, 123.6], ["M9", 24.84, 127.6], ["M9", 24.84, 131.6], ["M9", 24.84, 135.6],
  ["M9", 35.64, 37.2], ["M9", 35.64, 41.2], ["M9", 35.64, 45.2], ["M9", 35.64, 49.2], ["M9", 35.64, 80.4], ["M9", 35.64, 84.4],
  ["M9", 35.64, 88.4], ["M9", 35.64, 92.4], ["M9", 35.64, 123.6], ["M9", 35.64, 127.6], ["M9", 35.64, 131.6], ["M9", 35.64, 135.6],
  ["M9", 68.04, 37.2], ["M9", 68.04, 41.2], ["M9", 68.04, 45.2], ["M9", 68.04, 49.2], ["M9", 68.04, 80.4], ["M9", 68.04, 84.4],
  ["M9", 68.04, 88.4], ["M9", 68.04, 92.4], ["M9", 68.04, 123.6], ["M9", 68.04, 127.6], ["M9", 68.04, 131.6], ["M9", 68.04, 135.6],
  ["M9", 78.84, 37.2], ["M9", 78.84, 41.2], ["M9", 78.84, 45.2], ["M9", 78.84, 49.2], ["M9", 78.84, 80.4], ["M9", 78.84, 84.4],
  ["M9", 78.84, 88.4], ["M9", 78.84, 92.4], ["M9", 78.84, 123.6], ["M9", 78.84, 127.6], ["M9", 78.84, 131.6], ["M9", 78.84, 135.6],
  ["M9", 111.24, 37.2], ["M9", 111.24, 41.2], ["M9", 111.24, 45.2], ["M9", 111.24, 49.2], ["M9", 111.24, 80.4], ["M9", 111.24, 84.4],
  ["M9", 111.24, 88.4], ["M9", 111.24, 92.4], ["M9", 111.24, 123.6], ["M9", 111.24, 127.6], ["M9", 111.24, 131.6], ["M9", 111.24, 135.6],
  ["M9", 122.04, 37.2], ["M9", 122.04, 41.2], ["M9", 122.04, 45.2], ["M9", 122.04, 49.2], ["M9", 122.04, 80.4], ["M9", 122.04, 84.4],
  ["M9", 122.04, 88.4], ["M9", 122.04, 92.4], ["M9", 122.04, 123.6], ["M9", 122.04, 127.6], ["M9", 122.04, 131.6], ["M9", 122.04, 135.6],
  ["M9", 154.44, 37.2], ["M9", 154.44, 41.2], ["M9", 154.44, 45.2], ["M9", 154.44, 49.2], ["M9", 154.44, 80.4], ["M9", 154.44, 84.4],
  ["M9", 154.44, 88.4], ["M9", 154.44, 92.4], ["M9", 154.44, 123.6], ["M9", 154.44, 127.6], ["M9", 154.44, 131.6], ["M9", 154.44, 135.6],
  ["M9", 165.24, 37.2], ["M9", 165.24, 41.2], ["M9", 165.24, 45.2], ["M9", 165.24, 49.2], ["M9", 165.24, 80.4], ["M9", 165.24, 84.4],
  ["M9", 165.24, 88.4], ["M9", 165.24, 92.4], ["M9", 165.24, 123.6], ["M9", 165.24, 127.6], ["M9", 165.24, 131.6], ["M9", 165.24, 135.6],
  ["M9", 197.64, 37.2], ["M9", 197.64, 41.2], ["M9", 197.64, 45.2], ["M9", 197.64, 49.2], ["M9", 197.64, 80.4], ["M9", 197.64, 84.4],
  ["M9", 197.64, 88.4], ["M9", 197.64, 92.4], ["M9", 197.64, 123.6], ["M9", 197.64, 127.6], ["M9", 197.64, 131.6], ["M9", 197.64, 135.6],
  ["M9", 208.44, 37.2], ["M9", 208.44, 41.2], ["M9", 208.44, 45.2], ["M9", 208.44, 49.2], ["M9", 208.44, 80.4], ["M9", 208.44, 84.4],
  ["M9", 208.44, 88.4], ["M9", 208.44, 92.4], ["M9", 208.44, 123.6], ["M9", 208.44, 127.6], ["M9", 208.44, 131.6], ["M9", 208.44, 135.6],
  ["M9", 240.84, 37.2], ["M9", 240.84, 41.2], ["M9", 240.84, 45.2], ["M9", 240.84, 49.2], ["M9", 240.84, 80.4], ["M9", 240.84, 84.4],
  ["M9", 240.84, 88.4], ["M9", 240.84, 92.4], ["M9", 240.84, 123.6], ["M9", 240.84, 127.6], ["M9", 240.84, 131.6], ["M9", 240.84, 135.6],
  ["M9", 251.64, 37.2], ["M9", 251.64, 41.2], ["M9", 251.64, 45.2], ["M9", 251.64, 49.2], ["M9", 251.64, 80.4], ["M9", 251.64, 84.4],
  ["M9", 251.64, 88.4], ["M9", 251.64, 92.4], ["M9", 251.64, 123.6], ["M9", 251.64, 127.6], ["M9", 251.64, 131.6], ["M9", 251.64, 135.6],
  ["M9", 284.04, 37.2], ["M9", 284.04, 41.2], ["M9", 284.04, 45.2], ["M9", 284.04, 49.2], ["M9", 284.04, 80.4], ["M9", 284.04, 84.4],
  ["M9", 284.04, 88.4], ["M9", 284.04, 92.4], ["M9", 284.04, 123.6], ["M9", 284.04, 127.6], ["M9", 284.04, 131.6], ["M9", 284.04, 135.6],
  ["M9", 294.84, 37.2], ["M9", 294.84, 41.2], ["M9", 294.84, 45.2], ["M9", 294.84, 49.2], ["M9", 294.84, 80.4], ["M9", 294.84, 84.4],
  ["M9", 294.84, 88.4], ["M9", 294.84, 92.4], ["M9", 294.84, 123.6], ["M9", 294.84, 127.6], ["M9", 294.84, 131.6], ["M9", 294.84, 135.6],
  ["M9", 327.24, 37.2], ["M9", 327.24, 41.2], ["M9", 327.24, 45.2], ["M9", 327.24, 49.2], ["M9", 327.24, 80.4], ["M9", 327.24, 84.4],
  ["M9", 327.24, 88.4], ["M9", 327.24, 92.4], ["M9", 327.24, 123.6], ["M9", 327.24, 127.6], ["M9", 327.24, 131.6], ["M9", 327.24, 135.6],
  ["M9", 338.04, 37.2], ["M9", 338.04, 41.2], ["M9", 338.04, 45.2], ["M9", 338.04, 49.2], ["M9", 338.04, 80.4], ["M9", 338.04, 84.4],
  ["M9", 338.04, 88.4], ["M9", 338.04, 92.4], ["M9", 338.04, 123.6], ["M9", 338.04, 127.6], ["M9", 338.04, 131.6], ["M9", 338.04, 135.6]]
