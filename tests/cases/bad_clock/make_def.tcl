# BAD CLOCK CASE
# Places the small netlist in rows, so that wire parasitics can be estimated from the placement.
set kit $::env(FLOW_HOME)/platforms/asap7
set here [file dirname [file normalize [info script]]]
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/fakeram7_256x32.lef
read_verilog $here/tiny.v
link_design tiny

initialize_floorplan -die_area {0 0 80 80} -core_area {2.16 2.16 77.76 77.76} -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ram [$block findInst ram]
$ram setLocation [expr { int(60.0 * $dbu) }] [expr { int(20.0 * $dbu) }]
$ram setPlacementStatus FIRM

# Cells go in name order along rows of 40 um, 3.24 um apart.
set x 4.32
set y 4.32
foreach inst [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } [$block getInsts]] {
  if { [$inst getName] eq "ram" } { continue }
  $inst setLocation [expr { int($x * $dbu) }] [expr { int($y * $dbu) }]
  $inst setPlacementStatus PLACED
  set x [expr { $x + 2.16 }]
  if { $x > 44.0 } {
    set x 4.32
    set y [expr { $y + 3.24 }]
  }
}

write_def $::env(BAD_DEF)
