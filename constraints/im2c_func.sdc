# CLOCKS
# The speed grade is one variable, the clk_core period in ps: 1000 (1 GHz, the grade that the
# layout closes at) unless a grade file read ahead of this one sets it (grade_900mhz.sdc: 1111).
# Its setup uncertainty is 3% of the period.
if {![info exists ::core_period_ps]} { set ::core_period_ps 1000 }
create_clock -name clk_core -period $::core_period_ps [get_ports clk_core]
create_clock -name clk_tx -period 8138 [get_ports clk_tx]
create_clock -name clk_rx -period 16276 [get_ports clk_rx]

set_clock_uncertainty -setup [expr {0.03 * $::core_period_ps}] [get_clocks clk_core]
set_clock_uncertainty -setup 244.1 [get_clocks clk_tx]
set_clock_uncertainty -setup 488.3 [get_clocks clk_rx]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_tx clk_rx}]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their own delays carry 10%.
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# MODE
# Functional mode holds the clock gates' test enable low, so each regional gate follows its enable register.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set tx_clock [at_mean_arrival clk_tx]
set rx_clock [at_mean_arrival clk_rx]

# Message port
set msg_inputs [get_ports {msg_in_tvalid msg_in_tdata* msg_in_tlast msg_out_tready}]
set msg_outputs [get_ports {msg_in_tready msg_out_tvalid msg_out_tdata* msg_out_tlast}]
set_input_delay {*}$core_clock -max 550 $msg_inputs
set_input_delay {*}$core_clock -min 0 $msg_inputs
set_output_delay {*}$core_clock -max 500 $msg_outputs
set_output_delay {*}$core_clock -min 0 $msg_outputs

# TX stream
set tx_inputs [get_ports {tx_tvalid tx_tdata*}]
set_input_delay {*}$tx_clock -max 3700 $tx_inputs
set_input_delay {*}$tx_clock -min 0 $tx_inputs

# RX streams
set rx_inputs [get_ports {rx_in_tvalid rx_in_tdata*}]
set rx_outputs [get_ports {rx_out_tvalid rx_out_tdata*}]
set_input_delay {*}$rx_clock -max 6500 $rx_inputs
set_input_delay {*}$rx_clock -min 0 $rx_inputs
set_output_delay {*}$rx_clock -max 6500 $rx_outputs
set_output_delay {*}$rx_clock -min 0 $rx_outputs

# Scan ports carry nothing in this mode, but once the chains are stitched they reach flops
# of each chain's clock, so they are timed like the message port to leave no path open.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_clock -max 550 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 500 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$tx_clock -max 550 [get_ports {scan_in[6]}]
set_input_delay {*}$tx_clock -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$tx_clock -max 500 [get_ports {scan_out[6]}]
set_output_delay {*}$tx_clock -min 0 [get_ports {scan_out[6]}]
set_input_delay {*}$rx_clock -max 550 [get_ports {scan_in[7]}]
set_input_delay {*}$rx_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$rx_clock -max 500 [get_ports {scan_out[7]}]
set_output_delay {*}$rx_clock -min 0 [get_ports {scan_out[7]}]

# RESETS
# The raw resets are asynchronous and reach only the first flop of their reset synchronizer.
# The input delay only anchors the port to its clock. The exceptions below replace its checks.
set_input_delay {*}$core_clock 0 [get_ports rst_core_n]
set_input_delay {*}$tx_clock 0 [get_ports rst_tx_n]
set_input_delay {*}$rx_clock 0 [get_ports rst_rx_n]

# A raw reset may change at any time, so its hold check means nothing. The setup side is bounded
# to one period of the synchronizer's clock, which keeps the two-edge reset latency within one cycle.
set_max_delay $::core_period_ps -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 8138 -ignore_clock_latency -from [get_ports rst_tx_n]
set_false_path -hold -from [get_ports rst_tx_n]
set_max_delay 16276 -ignore_clock_latency -from [get_ports rst_rx_n]
set_false_path -hold -from [get_ports rst_rx_n]

# CLOCK CROSSINGS
# Every bit that crosses between the three asynchronous clocks enters the first flop (meta_q)
# of a two-flop synchronizer: the FIFO Gray pointers, the flush flags and their acknowledgments.
# The FIFO words themselves stay inside the two-clock macros, whose Liberty has no arc from the
# write clock to the read data, so no timed path runs through them.
set first_stages [get_cells -hierarchical *meta_q*]

# TX FIFO write pointer and TX flush flag and acknowledgment into clk_core. The bound of one
# clk_core period keeps the skew between Gray bits under one period of either clock, so the
# core never sees two pointer steps in flight. Hold between unrelated clocks means nothing.
set_max_delay $::core_period_ps -ignore_clock_latency -from [get_clocks clk_tx] -to $first_stages
set_false_path -hold -from [get_clocks clk_tx] -to $first_stages

# RX ingress FIFO write pointer and RX flush flag and acknowledgment into clk_core, and the RX
# egress FIFO read pointer and its flush flags, bounded for the same reason.
set_max_delay $::core_period_ps -ignore_clock_latency -from [get_clocks clk_rx] -to $first_stages
set_false_path -hold -from [get_clocks clk_rx] -to $first_stages

# Core read pointers of both ingress FIFOs, the core write pointer of the egress FIFO and the
# core flush flags and acknowledgments into clk_tx and clk_rx. One clk_core period is the
# source period here, so the Gray bits again arrive within one step of each other.
set_max_delay $::core_period_ps -ignore_clock_latency -from [get_clocks clk_core] -to $first_stages
set_false_path -hold -from [get_clocks clk_core] -to $first_stages
