include = ["signoff/im2c_1g.limits.toml", "signoff/im2c.common.toml", "signoff/im2c_1g.grade.toml"]
design = "design_1g.json"

# SPARE LAYOUT AT 1 GHZ
# The spare cells on the routed database that the same make builds, judged at this grade. The
# synthesized netlist is that of the routed database, since the spares carry no function.
[vars]
layout = "build/spares/final.def"

[files]
synth = "build/flow/synth/im2c.v"
def = "$layout"
gds = "build/spares/final.gds"

# FROZEN FROM THE ROUTED DATABASE
# The start is the routed database that the same make builds. Two kinds are left out: netlist,
# because the spares bring new cells and tie nets, and base_layers, because the spares and the
# filler placed again around them are new base layers. Wires below M8 are free for the tie nets
# and the grid's vias; M8 and M9 with their vias must stay as they are.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
layers = ["M8", "M9", "V7", "V8"]
except = ["spare_*"]
reason = "the spare gates, flops and tie cells of the spare stage, named spare_<cluster>_<kind>_<index>; they drive nothing, and their inputs are tied within their cluster"

# SPARE GOALS
# No start cell moves or goes, and the stage adds 99 clusters of 20 cells, as many as this
# placement needs for the reach of the plan (specification, section Spare cells). The router that
# routes the 396 tie nets also moves some wires of start nets nearby, which no frozen kind holds
# below M8, so their count is bounded at that of the stage's route (r25: 600 nets, tie nets
# included).
[[goal]]
figure = "cells_added"
min = 1980
max = 1980

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600
