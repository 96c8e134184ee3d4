# SPARE CELLS ON THE ROUTED DATABASE
# Runs before the filler cells are placed again. Every start cell keeps its place, the spares go
# into free sites only, and only their tie nets are routed.

# The flow sources this file inside a procedure, so names that the procedures below share are
# global.
global block start_cells keep_outs
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/spares.txt w]
set dbu [$block getDbUnitsPerMicron]

# START STATE
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
puts $report "start: [dict size $start_cells] cells without filler"

# KEEP-OUTS
# Cluster centres keep clear of the macros with their halos and of the trunk's buffers, so that
# a spare never narrows a macro's pin channel or sits on the trunk's wide wires.
set core [$block getCoreArea]
set macro_margin [expr { round($::env(SPARE_MACRO_MARGIN_UM) * $dbu) }]
set trunk_margin [expr { round($::env(SPARE_TRUNK_MARGIN_UM) * $dbu) }]
set keep_outs {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] } {
    set margin $macro_margin
  } elseif { [string match clock_trunk_* [$inst getName]] || [string match clock_tap_* [$inst getName]] } {
    set margin $trunk_margin
  } else {
    continue
  }
  lappend keep_outs [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
    [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
}
proc kept_out { x y } {
  foreach box $::keep_outs {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } { return 1 }
  }
  return 0
}

# CLUSTER CENTRES
# One cluster beside each anchor, where the likely changes lie, and then as many as it takes to
# bring every register within reach.
set centres {}
# An anchor is a pattern of cell names, and its cluster stands by the cells' mean position.
foreach anchor $::env(SPARE_ANCHORS) {
  set x 0
  set y 0
  set count 0
  foreach inst [$block getInsts] {
    if { ![string match $anchor [$inst getName]] } { continue }
    set box [$inst getBBox]
    incr x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    incr y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    incr count
  }
  if { $count == 0 } { error "no cell matches the anchor $anchor" }
  set x [expr { $x / $count }]
  set y [expr { $y / $count }]
  set step [expr { 2 * $dbu }]
  for { set distance 0 } { [kept_out $x $y] } { incr distance $step } {
    if { $distance > 20 * $dbu } { error "no place outside the keep-outs near the anchor $anchor" }
    foreach {dx dy} [list 0 $distance 0 -$distance $distance 0 -$distance 0] {
      if { ![kept_out [expr { $x + $dx }] [expr { $y + $dy }]] } {
        set x [expr { $x + $dx }]
        set y [expr { $y + $dy }]
        break
      }
    }
  }
  lappend centres [list $x $y $anchor]
}

# COVERAGE OF EVERY REGISTER
# Where a register lies farther from every cluster centre than its domain's reach, one more
# cluster is placed beside it, the farthest first. The small domains get a shorter reach, so that
# each of them holds clusters of its own.
set small_domain [dict create]
foreach clock {clk_tx clk_rx} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set small_domain [[sta::sta_to_db_inst $cell] getName] 1
  }
}
set registers {}
foreach inst [$block getInsts] {
  if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } { continue }
  set box [$inst getBBox]
  set reach [expr { [dict exists $small_domain [$inst getName]] ? $::env(SPARE_SMALL_DOMAIN_CENTRE_UM) : $::env(SPARE_CENTRE_UM) }]
  lappend registers [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] \
    [expr { round($reach * $dbu) }] [$inst getName]]
}
puts $report "registers: [llength $registers], [dict size $small_domain] of them in clk_tx and clk_rx"
set nearest {}
foreach register $registers {
  lassign $register rx ry
  set best 1e12
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr { abs($rx - $cx) + abs($ry - $cy) }]
    if { $distance < $best } { set best $distance }
  }
  lappend nearest $best
}
while { 1 } {
  set worst 0
  set worst_index -1
  set index 0
  foreach register $registers best $nearest {
    set ratio [expr { $best / double([lindex $register 2]) }]
    if { $ratio > $worst } {
      set worst $ratio
      set worst_index $index
    }
    incr index
  }
  if { $worst <= 1.0 } { break }
  lassign [lindex $registers $worst_index] x y reach name
  set step [expr { $dbu }]
  for { set distance 0 } { [kept_out $x $y] } { incr distance $step } {
    if { $distance > 20 * $dbu } { error "no place outside the keep-outs near $name" }
    foreach {dx dy} [list 0 $distance 0 -$distance $distance 0 -$distance 0] {
      if { ![kept_out [expr { $x + $dx }] [expr { $y + $dy }]] } {
        set x [expr { $x + $dx }]
        set y [expr { $y + $dy }]
        break
      }
    }
  }
  lappend centres [list $x $y "reach of $name"]
  set updated {}
  foreach register $registers best $nearest {
    lassign $register rx ry
    set distance [expr { abs($rx - $x) + abs($ry - $y) }]
    lappend updated [expr { min($best, $distance) }]
  }
  set nearest $updated
}

# CLUSTER CONTENT
# The gates and flops of one cluster, then their inputs by the constant that they take. Inputs
# of NAND and AND gates go high and all others low, so that each cluster offers both constants
# to a later change. A tie cell drives at most SPARE_TIE_LOADS inputs.
set kinds {}
foreach item $::env(SPARE_CLUSTER) {
  lassign [split $item :] master_name count
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } { error "no master $master_name" }
  lappend kinds [list $master $count [string tolower [regsub {x[0-9p]+(f)?_ASAP7.*$} $master_name ""]]]
}
set tie_lo [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set tie_hi [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R]
set tie_loads $::env(SPARE_TIE_LOADS)

global_route -start_incremental

set spare_list [open $::env(REPORTS_DIR)/spares.csv w]
puts $spare_list "instance,master,cluster,role"
set cluster_index 0
set cluster_centres [dict create]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
foreach centre $centres {
  lassign $centre cx cy anchor
  set cluster c$cluster_index
  incr cluster_index

  # Spares in two rows around the centre, then legalized with every start cell locked
  set cells {}
  set x $cx
  set y $cy
  foreach kind $kinds {
    lassign $kind master count label
    for { set i 0 } { $i < $count } { incr i } {
      set inst [odb::dbInst_create $block $master spare_${cluster}_${label}_$i]
      lappend cells $inst
    }
  }
  set tied [dict create lo {} hi {}]
  foreach inst $cells {
    set constant lo
    if { [regexp {^(NAND|AND)} [[$inst getMaster] getName]] } { set constant hi }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT" } { continue }
      dict lappend tied $constant $iterm
    }
  }
  foreach constant {lo hi} {
    set master [expr { $constant eq "lo" ? $tie_lo : $tie_hi }]
    set pins [dict get $tied $constant]
    for { set i 0 } { $i * $tie_loads < [llength $pins] } { incr i } {
      set tie [odb::dbInst_create $block $master spare_${cluster}_tie_${constant}_$i]
      set net [odb::dbNet_create $block spare_${cluster}_const_${constant}_$i]
      [$tie findITerm [expr { $constant eq "lo" ? "L" : "H" }]] connect $net
      foreach iterm [lrange $pins [expr { $i * $tie_loads }] [expr { ($i + 1) * $tie_loads - 1 }]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend cells $tie
      puts $spare_list "spare_${cluster}_tie_${constant}_$i,[$master getName],$cluster,tie"
    }
  }
  set width 0
  foreach inst $cells { incr width [[$inst getMaster] getWidth] }
  set half [expr { $width / 2 }]
  set x [expr { $cx - $half / 2 }]
  set y $cy
  foreach inst $cells {
    if { $x > $cx + $half / 2 } {
      set x [expr { $cx - $half / 2 }]
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    if { ![string match *_tie_* [$inst getName]] } {
      puts $spare_list "[$inst getName],[[$inst getMaster] getName],$cluster,spare"
    }
  }
  dict set cluster_centres $cluster [list $cx $cy]
  puts $report [format "%s at (%.1f, %.1f) um: %s" $cluster [expr { $cx / double($dbu) }] [expr { $cy / double($dbu) }] $anchor]
}
close $spare_list
puts $report "clusters: $cluster_index"

# PLACEMENT IN FREE SITES
proc set_start_status { status } {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [dict exists $::start_cells $name] && [lindex [dict get $::start_cells $name] 2] eq "PLACED" } {
      $inst setPlacementStatus $status
    }
  }
}
set_start_status LOCKED
detailed_placement
set_start_status PLACED
global_connect

# SPARES HELD
# Later repair must neither size, move nor remove a spare.
set spread 0
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] } { continue }
  lassign [dict get $cluster_centres [lindex [split [$inst getName] _] 1]] cx cy
  set box [$inst getBBox]
  set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $cx) + abs(([$box yMin] + [$box yMax]) / 2 - $cy) }]
  if { $distance > $spread } { set spread $distance }
  $inst setDoNotTouch 1
  $inst setPlacementStatus LOCKED
}

puts $report [format "largest distance of a spare from its cluster centre: %.2f um" [expr { $spread / double($dbu) }]]

# CHECK OF THE START CELLS
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_cells $name] } { continue }
  lassign [dict get $start_cells $name] master location
  if { [[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location } {
    puts $report "moved or changed: $name"
    incr moved
  }
}
if { $moved > 0 } { error "$moved start cells moved or changed" }

# GRID AT THE EAST RX MACROS
# The gaps between stacked macros are closed below M8 before the tie nets are routed, so that the
# router keeps clear of the new shapes.
if { $::env(SPARE_GRID_TCL) ne "" } {
  source $::env(SPARE_GRID_TCL)
  puts $report "grid: $bridges M5 bridges at [llength $pairs] stacked macro pairs, $skipped left out for signal metal, $vias vias"
}

# ROUTING OF THE TIE NETS
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/spares_drc.rpt -verbose 0
global_connect

set added 0
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] } { incr added }
}
puts $report "added: $added cells in $cluster_index clusters, 0 start cells moved"
close $report
puts [exec cat $::env(REPORTS_DIR)/spares.txt]
