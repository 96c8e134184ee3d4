# PINS BY SIDE
# TX on the west, RX on the east, the message port and clk_core on the north, scan on the south.
# Each side's pins keep to the stretch of edge that no flush macro covers.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die xMax]) / $dbu }]
set die_height [expr { double([$die yMax]) / $dbu }]
set clearance 3.0
set corner 2.0

proc ports_matching { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in { POWER GROUND } } { continue }
    foreach pattern $patterns {
      if { [string match $pattern $name] } { lappend names $name; break }
    }
  }
  if { ![llength $names] } { error "no port matches $patterns" }
  return $names
}

# Longest stretch of one edge that no macro within reach of that edge covers.
proc free_stretch { side } {
  upvar dbu dbu die_width die_width die_height die_height clearance clearance corner corner
  set length [expr { $side in { left right } ? $die_height : $die_width }]
  set covered {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } { continue }
    set box [$inst getBBox]
    lassign [list [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
      [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]] x0 y0 x1 y1
    set reach 10.0
    switch $side {
      left { if { $x0 < $reach } { lappend covered [list [expr { $y0 - $clearance }] [expr { $y1 + $clearance }]] } }
      right { if { $x1 > $die_width - $reach } { lappend covered [list [expr { $y0 - $clearance }] [expr { $y1 + $clearance }]] } }
      bottom { if { $y0 < $reach } { lappend covered [list [expr { $x0 - $clearance }] [expr { $x1 + $clearance }]] } }
      top { if { $y1 > $die_height - $reach } { lappend covered [list [expr { $x0 - $clearance }] [expr { $x1 + $clearance }]] } }
    }
  }
  set best {0 0}
  set start $corner
  foreach span [lsort -real -index 0 $covered] {
    lassign $span low high
    if { $low - $start > [lindex $best 1] - [lindex $best 0] } { set best [list $start $low] }
    set start [expr { max($start, $high) }]
  }
  if { $length - $corner - $start > [lindex $best 1] - [lindex $best 0] } { set best [list $start [expr { $length - $corner }]] }
  return [format "%s:%.2f-%.2f" $side {*}$best]
}

# CLOCK CORE AT THE MIDDLE OF THE NORTH EDGE
place_pin -pin_name clk_core -layer M5 -location [list [expr { $die_width / 2 }] $die_height] -force_to_die_boundary

set_io_pin_constraint -pin_names [ports_matching {tx_* clk_tx rst_tx_n}] -region [free_stretch left]
set_io_pin_constraint -pin_names [ports_matching {rx_* clk_rx rst_rx_n}] -region [free_stretch right]
set_io_pin_constraint -pin_names [ports_matching {msg_* rst_core_n}] -region [free_stretch top]
set_io_pin_constraint -pin_names [ports_matching {scan_*}] -region [free_stretch bottom]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $corner

# Fixed pins are left alone by the later pin step of the flow.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] { $bpin setPlacementStatus FIRM }
}
