include = ["signoff/lane.limits.toml", "signoff/lane_common.toml"]
design = "designs/lane.json"

[vars]
constraints = "constraints/lane.sdc"

[files]
synth = "build/lane/synth.v"
def = "build/lane/final.def"
gds = "build/lane/final.gds"
