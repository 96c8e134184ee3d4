include = ["signoff/im2c.limits.toml", "signoff/im2c.common.toml", "signoff/im2c.grade.toml"]
design = "design.json"

# THE 900 MHZ GRADE
# The layout closes at 1 GHz (signoff/im2c_1g.toml) and is judged here at 900 MHz: the grade file
# sets the clk_core period of the constraints to 1111 ps before they are read.

# The routed layout by default; -D layout=build/flow/placed.def judges the placed one.
[vars]
layout = "build/flow/final.def"

[files]
synth = "build/flow/synth/im2c.v"
def = "$layout"
gds = "build/flow/final.gds"
