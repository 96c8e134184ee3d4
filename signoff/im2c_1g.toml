include = ["signoff/im2c_1g.limits.toml", "signoff/im2c.common.toml", "signoff/im2c_1g.grade.toml"]
design = "design_1g.json"

# THE 1 GHZ GRADE
# The grade that the layout closes at: the constraints as they stand set the clk_core period to
# 1000 ps. Its drop is held by the locked limit (2%) and stated for the chip team.

# The routed layout by default; -D layout=build/flow/placed.def judges the placed one.
[vars]
layout = "build/flow/final.def"

[files]
synth = "build/flow/synth/im2c.v"
def = "$layout"
gds = "build/flow/final.gds"
