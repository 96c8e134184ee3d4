include = ["signoff/im2c.limits.toml", "signoff/im2c.common.toml"]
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

# POWER
# Sign-off runs the workload, like every bench run, at the clk_core period of design.json
# (1.111 ns).
[power]
workload = "test=workload"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/grade_900mhz.sdc", "constraints/im2c_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_900mhz.sdc", "constraints/im2c_shift.sdc"]

# GOALS OF THE 900 MHZ GRADE
# The chip's grid was planned around the drop of release 1.2 (run r18: VSS 11.276 mV, VDD
# 8.241 mV), so neither rail may drop more. Sign-off gives the worse rail's drop as ir_drop_mv;
# make ir-rails reads each rail's drop from the report against the same bounds.
[[goal]]
figure = "ir_drop_mv"
max = 11.276
