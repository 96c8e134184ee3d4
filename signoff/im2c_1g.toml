include = ["signoff/im2c_1g.limits.toml", "signoff/im2c.common.toml"]
design = "design.json"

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

# POWER
# The workload runs clk_core at the 1 GHz period, as sign-off's power check asks.
[power]
workload = "test=workload +period_ns=1.000"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/im2c_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/im2c_shift.sdc"]
