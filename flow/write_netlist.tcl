# Taps carry no logic, so the equivalence check gets the netlist without them.
read_db $::env(NETLIST_ODB)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(NETLIST_OUT)
