# SPEED GRADE 900 MHZ
# Read ahead of im2c_func.sdc or im2c_shift.sdc, this sets the clk_core period of the 900 MHz
# grade (1111 ps). Without it the constraints are those of the 1 GHz grade (1000 ps).
set ::core_period_ps 1111
