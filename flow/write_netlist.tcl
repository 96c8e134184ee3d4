# Netlist of a saved stage for the equivalence check; taps carry no logic and are left out.
read_db $::env(NETLIST_ODB)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(NETLIST_OUT)
