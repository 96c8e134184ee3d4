# DESIGN
set kit $::env(FLOW_HOME)/platforms/asap7
set here [file dirname [file normalize [info script]]]
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/fakeregfile_128x64.lef
read_lef $kit/lef/fakeram_256x128.lef
read_verilog $here/bad_floorplan.v
link_design bad_floorplan

# FLOORPLAN
# The die is three times as wide as it is high.
initialize_floorplan -die_area {0 0 300 100} -core_area {1.08 1.08 298.92 98.82} -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc put { name x y orient status } {
  set inst [[ord::get_db_block] findInst $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus $status
}

# MACROS
# The TX FIFO stands upside down on the east edge, and TX buffer 0 lies 5 um off the south edge
# with a buffer inside its keep-out.
put u_ingress.u_tx_fifo.u_ram.u_macro 290.56 60.0 R180 FIRM
put u_capture.u_tx_buf_0.u_macro 100.0 6.08 R0 FIRM
put in_halo 117.0 20.33 R0 PLACED

# FLOPS
# The netlist clocks chain 6 from clk_core, puts a synchronizer first stage in chain 5 and leaves
# one scan flop off every chain.
set x 150.0
foreach name {chain_0 chain_1 chain_2 chain_3 chain_4 u_rx_sync.meta_q chain_6 chain_7 loose} {
  put $name $x 50.03 R0 PLACED
  set x [expr { $x + 2.16 }]
}

# PINS
# The message input sits on the south edge.
place_pin -pin_name msg_in_tvalid -layer M4 -location {150 0} -pin_size {0.024 0.024}
place_pin -pin_name tx_tvalid -layer M4 -location {0 50} -pin_size {0.024 0.024}
place_pin -pin_name clk_core -layer M5 -location {150 100} -pin_size {0.024 0.024}
place_pin -pin_name clk_tx -layer M4 -location {0 40} -pin_size {0.024 0.024}
place_pin -pin_name clk_rx -layer M4 -location {300 40} -pin_size {0.024 0.024}
place_pin -pin_name rx_in_tvalid -layer M4 -location {300 50} -pin_size {0.024 0.024}
place_pin -pin_name scan_en -layer M5 -location {20 0} -pin_size {0.024 0.024}
for { set bit 0 } { $bit < 8 } { incr bit } {
  place_pin -pin_name "scan_in\[$bit\]" -layer M5 -location [list [expr { 30 + 4 * $bit }] 0] -pin_size {0.024 0.024}
  place_pin -pin_name "scan_out\[$bit\]" -layer M5 -location [list [expr { 32 + 4 * $bit }] 0] -pin_size {0.024 0.024}
}

write_def $::env(BAD_DEF)
