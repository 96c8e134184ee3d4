include = ["signoff/im2c.limits.toml", "signoff/im2c.common.toml"]
design = "design.json"

# The routed layout by default; -D layout=build/flow/placed.def judges the placed one.
[vars]
layout = "build/flow/final.def"

[files]
synth = "build/flow/synth/im2c.v"
def = "$layout"
gds = "build/flow/final.gds"

