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
