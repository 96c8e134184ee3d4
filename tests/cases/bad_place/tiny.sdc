create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 100 -clock clk [get_ports d]
set_output_delay 100 -clock clk [get_ports q]

# The output spare_out has no delay, and this exception names a port that does not exist.
set_false_path -from [get_ports no_such_port]
