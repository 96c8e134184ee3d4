# DESIGN
set kit $::env(FLOW_HOME)/platforms/asap7
set here [file dirname [file normalize [info script]]]
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/fakeram7_256x32.lef
read_verilog $here/tiny.v
link_design tiny

# FLOORPLAN
initialize_floorplan -die_area {0 0 60 60} -core_area {2.16 2.16 57.24 57.24} -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

# MACROS
# Macro ram_a hangs over the core edge and ram_b overlaps it, upside down.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name x y orient} {ram_a 1.0 1.0 R0 ram_b 5.0 10.0 R180} {
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr { int($x * $dbu) }] [expr { int($y * $dbu) }]
  $inst setPlacementStatus FIRM
}

# CELLS
set x 30.0
foreach name {first invert second drive} {
  set inst [$block findInst $name]
  $inst setLocation [expr { int($x * $dbu) }] [expr { int(30.24 * $dbu) }]
  $inst setPlacementStatus PLACED
  set x [expr { $x + 2.16 }]
}

# SUPPLIES
# Every cell but "second" reaches the supplies.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
[[$block findInst second] findITerm VDD] disconnect

write_def $::env(BAD_DEF)
