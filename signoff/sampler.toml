include = ["signoff/sampler.limits.toml", "signoff/sampler_common.toml", "signoff/sampler_power.toml"]
design = "designs/sampler.json"

# Partition views: the final ones, or the placed ones for an early run (-D views=placed_views)
[vars]
views = "views"
lane = "lane"

[files]
synth = "build/sampler/synth.v"
def = "build/sampler/final.def"
gds = "build/sampler/final.gds"
