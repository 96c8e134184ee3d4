# POWER
# Sign-off runs the workload, like every bench run, at the clk_core period of design_1g.json
# (1.000 ns), which is generated from design.json by scripts/design_grade.py.
[power]
workload = "test=workload"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/im2c_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/im2c_shift.sdc"]
