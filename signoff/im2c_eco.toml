include = ["signoff/im2c.limits.toml", "signoff/im2c.common.toml"]
name = "im2c-eco"
design = "build/eco/design.json"

# The functional ECO of release 1.2 on the routed database of release 1.1: the patched RTL and its
# synthesis, and the layout that the ECO stage wrote from the 1.1 database.
[vars]
layout = "build/eco/final.def"

[files]
synth = "build/eco/synth/im2c.v"
def = "$layout"
gds = "build/eco/final.gds"

# FROZEN FROM RELEASE 1.1
# Only cells of the old cones may go; their names follow from the cone script and are compared
# with its list by make eco-except-check.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the cells of the changed registers' old fan-in cones drive nothing once the new cones are connected, and the ECO removes them"
except = [
  "u_control._08975_",
  "u_control._08981_",
  "u_control._08980_",
  "u_control._08008_",
  "u_control._08979_",
  "u_control._08978_",
  "u_control._08004_",
  "u_control._08977_",
  "u_control._08976_",
  "u_control._07135_",
  "u_control._08821_",
  "u_control._07972_",
  "u_control._07971_",
  "u_control._07010_",
  "u_control._06464_",
  "u_control._06467_",
  "u_control._06448_",
  "u_control._08616_",
  "u_control._07962_",
  "u_control._08092_",
  "u_control._07009_",
  "u_control._08084_",
  "u_control._08466_",
  "u_control._07020_",
  "u_control._07028_",
  "u_control._07954_",
  "u_control._07458_",
  "u_control._07947_",
  "u_control._07477_",
  "u_control._08465_",
  "u_control._07035_",
  "u_control._06102_",
  "u_control._06101_",
  "u_control._06160_",
  "u_control._07261_",
  "u_control._06159_",
  "u_control._07167_",
  "u_control._06192_",
  "u_control._06191_",
  "u_control._05406_",
  "u_control._05348_",
  "u_control._05347_",
  "u_capture._1799_",
]

# ECO GOALS
# The plan's count of cells from the cone script (specification, section Functional ECO for
# release 1.2), and no start cell moved.
[[goal]]
figure = "cells_added"
max = 155

[[goal]]
figure = "cells_removed"
max = 43

[[goal]]
figure = "cells_moved"
max = 0
