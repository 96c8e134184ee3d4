# FUNCTIONAL ECO ON THE ROUTED DATABASE
# Runs before the filler cells are placed again, on the routed database of the release before.
# The cones of the changed registers come from flow/eco_cones.py as database edits. Only the new
# cells are placed, every start cell keeps its place, and only the nets whose pins changed are
# routed again.

# The flow sources this file inside a procedure, so names that the procedures below share are
# global.
global block start_cells start_nets touched locked eco_block eco_db
set block [ord::get_db_block]
set cones $::env(ECO_CONES)
set report [open $::env(REPORTS_DIR)/eco_functional.txt w]

# START STATE
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
puts $report "start: [dict size $start_cells] cells"

# NETS AROUND THE CONES
# Every net that a changed register's D pin or a removed cell touches is routed again.
set touched [dict create]
proc touch_inst { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } { dict set ::touched [$net getName] 1 }
  }
}
# Names hold backslashes, so lines are split and never read as lists.
proc name_lines { file } {
  set names {}
  foreach line [split [string trim [exec cat $file]] \n] {
    if { $line ne "" } { lappend names [lindex [split $line " "] 0] }
  }
  return $names
}
proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } { error "no cell $name" }
  return $inst
}
foreach name [name_lines $cones/removed.txt] {
  touch_inst [find_inst $name]
}
foreach name [name_lines $cones/edited.txt] {
  set net [[[find_inst $name] findITerm D] getNet]
  dict set touched [$net getName] 1
}

# EDITS
global_route -start_incremental
source $cones/cones.tcl

# PLACEMENT OF THE NEW CELLS
# A new cell starts at the mean position of the start cells on its nets and is then legalized
# with every start cell locked.
set new_cells {}
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] } { lappend new_cells $inst }
}
for { set pass 0 } { $pass < 3 } { incr pass } {
  foreach inst $new_cells {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } { continue }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if { $peer eq $inst } { continue }
        if { $pass == 0 && ![dict exists $start_cells [$peer getName]] } { continue }
        set box [$peer getBBox]
        incr x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        incr y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        incr count
      }
    }
    if { $count > 0 } {
      $inst setLocation [expr { $x / $count }] [expr { $y / $count }]
    }
    $inst setPlacementStatus PLACED
  }
}

# Only the start cells that were PLACED are locked, and exactly those are set back.
proc lock_start_cells {} {
  set ::locked {}
  foreach inst [$::block getInsts] {
    if { [dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend ::locked $inst
    }
  }
}
proc unlock_start_cells {} {
  foreach inst $::locked { $inst setPlacementStatus PLACED }
}
lock_start_cells
detailed_placement
unlock_start_cells
global_connect

# REPAIR OF THE NEW NETS
# Start cells and start nets are not touched, so the repair can only buffer the nets that the
# new cells drive, or size those cells. A buffer on a start net would change its timing.
foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] } { set_dont_touch $inst }
}
set start_nets {}
foreach net [$block getNets] {
  if { [string match eco_net_* [$net getName]] || [$net isSpecial] } { continue }
  set_dont_touch $net
  lappend start_nets $net
}
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 30
lock_start_cells
detailed_placement
unlock_start_cells
foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] } { unset_dont_touch $inst }
}
foreach net $start_nets { unset_dont_touch $net }

# CHECK OF THE START CELLS
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_cells $name] } {
    touch_inst $inst
    continue
  }
  if { [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]] } {
    puts $report "moved or changed: $name"
    incr moved
  }
}
if { $moved > 0 } { error "$moved start cells moved or changed" }

# REROUTE OF THE TOUCHED NETS
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" } { continue }
  if { [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_functional_drc.rpt -verbose 0
global_connect

set added_file [open $::env(REPORTS_DIR)/eco_added_cells.txt w]
set added 0
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] } {
    puts $added_file "[$inst getName] [[$inst getMaster] getName]"
    incr added
  }
}
close $added_file
set removed [llength [name_lines $cones/removed.txt]]
puts $report "edited: $added cells added, $removed removed, $rerouted nets rerouted, 0 start cells moved"
close $report
puts [exec cat $::env(REPORTS_DIR)/eco_functional.txt]
