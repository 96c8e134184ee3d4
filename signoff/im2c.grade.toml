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
