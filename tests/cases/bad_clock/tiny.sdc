create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_tx -period 8138 [get_ports clk_tx]
create_clock -name clk_rx -period 16276 [get_ports clk_rx]
set_case_analysis 0 [get_ports scan_en]

# The capture gate's enable arrives too late for its clock pin.
set_input_delay -clock clk_core 1600 [get_ports late_enable]
set_input_delay -clock clk_core 0 [get_ports d]

# A clock path limit that no tree of this size meets.
set_max_transition -clock_path 10 [get_clocks clk_core]
