# TRUNK LAYERS
# laypnr keeps nets to a layer range by set_net_routing; the trunk nets (clk_core to the root
# buffer, the root and repeater outputs) keep M6 and M7 with their non-default rule, and the rest
# of the clock tree routes like a signal.
set trunk_nets [get_nets {clk_core clock_trunk_*}]
if { [llength $trunk_nets] < 3 } { error "clock trunk nets are missing" }
set_net_routing -layers M6-M7 $trunk_nets
