# MACRO PLACEMENT
# The macros stay upright; their pins are all on the left edge in R0, so MY turns them east.
# Columns of two abut, and every channel leaves at least 14 um of row between halos, because
# shorter row pieces beside a macro get no tap.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]
set core_right [expr { double([$core xMax]) / $dbu }]
set core_top [expr { double([$core yMax]) / $dbu }]

proc macro_size { path } {
  set block [ord::get_db_block]
  set inst [$block findInst [string map {/ .} $path]]
  if { $inst eq "NULL" } { error "macro $path is not in the netlist" }
  set master [$inst getMaster]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr { double([$master getWidth]) / $dbu }] [expr { double([$master getHeight]) / $dbu }]]
}

# place_macro puts the pins on their tracks and may move the macro by part of a pitch, so a
# neighbour is placed from the box that comes back, with a clearance over that.
set stack_clearance 0.1

proc put_macro { path x y orientation } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name [string map {/ .} $path]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr { double($value) / $dbu } }]
}

# WEST EDGE: TX FIFO ABOVE THE DELAY LINE, PINS EAST
lassign [macro_size u_ingress/u_tx_fifo/u_ram/u_macro] regfile_width regfile_height
lassign [put_macro u_ingress/u_tx_fifo/u_ram/u_macro $core_left [expr { $core_top - $regfile_height - $stack_clearance }] MY] x0 y0
put_macro u_ingress/u_delay/u_ram/u_macro $core_left [expr { $y0 - $regfile_height - $stack_clearance }] MY

# EAST EDGE: RX INGRESS ABOVE RX EGRESS, PINS WEST
lassign [macro_size u_ingress/u_rx_fifo/u_ram/u_macro] rx_width rx_height
lassign [put_macro u_ingress/u_rx_fifo/u_ram/u_macro [expr { $core_right - $rx_width - $stack_clearance }] [expr { $core_top - $rx_height - $stack_clearance }] R0] x0 y0
put_macro u_egress/u_rx_fifo/u_ram/u_macro $x0 [expr { $y0 - $rx_height - $stack_clearance }] R0

# SOUTH EDGE: CAPTURE BUFFERS
# TX buffer 0 clears the delay line by a tappable row (halo, 14 um, halo); the capture channel
# between the TX buffers holds the write register and the 128-bit read select.
set halo $::env(MACRO_ROWS_HALO_X)
set row_piece 14.0
set capture_channel 20.0
lassign [macro_size u_capture/u_tx_buf_0/u_macro] tx_width tx_height
set tx0_x [expr { $core_left + $regfile_width + 2 * $halo + $row_piece + 0.6 }]
lassign [put_macro u_capture/u_tx_buf_0/u_macro $tx0_x $core_bottom MY] x0 y0 x1 y1
lassign [put_macro u_capture/u_tx_buf_1/u_macro [expr { $x1 + $capture_channel }] $core_bottom R0] x0 y0 x1 y1

# RX and regressor buffers: two columns of two, pins east, each column followed by a channel.
lassign [macro_size u_capture/u_rx_buf_0/u_macro] buffer_width buffer_height
set rx_x [expr { $x1 + $stack_clearance }]
lassign [put_macro u_capture/u_rx_buf_0/u_macro $rx_x $core_bottom MY] x0 y0 x1 y1
put_macro u_capture/u_rx_buf_1/u_macro $x0 [expr { $y1 + $stack_clearance }] MY
set reg_x [expr { $x1 + 2 * $halo + $row_piece + 1.0 }]
lassign [put_macro u_capture/u_reg_buf_0/u_macro $reg_x $core_bottom MY] x0 y0 x1 y1
put_macro u_capture/u_reg_buf_1/u_macro $x0 [expr { $y1 + $stack_clearance }] MY

# CHECKS
set boxes {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    error "macro [$inst getName] lies outside the core"
  }
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    if { [$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax] } {
      error "macro [$inst getName] overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts [format "Macro %-40s %-4s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }]]
}
