# LAYERS AND GRID VIAS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set halo [expr { round(1.0 * $dbu) }] ;# macro grid halo in flow/pdn.tcl
set spacing [expr { round(0.072 * $dbu) }] ;# M5 spacing to wide metal

proc grid_via { net bottom } {
  set count [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } { continue }
      set via [$box getBlockVia]
      if { $via eq "NULL" || [[$via getBottomLayer] getName] ne $bottom } { continue }
      dict incr count [$via getName]
    }
  }
  set name [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
  return [[ord::get_db_block] findVia $name]
}

proc stripes { net layer } {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $layer && [$box getWireShapeType] eq "STRIPE" } {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

# STACKED MACRO PAIRS
# Two macros stacked closer than two halos each keep their M5 straps out of the other's halo, so
# the rails at the facing edges get no strap and the M6 strap in the gap gets no via.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { lappend macros $inst }
}
set pairs {}
set bands {}
foreach lower $macros {
  foreach upper $macros {
    set low [$lower getBBox]
    set up [$upper getBBox]
    if { [$low xMin] != [$up xMin] || [$low xMax] != [$up xMax] } { continue }
    set gap [expr { [$up yMin] - [$low yMax] }]
    if { $gap < 0 || $gap >= 2 * $halo } { continue }
    lappend pairs [list $lower $upper]
    lappend bands [list [expr { [$low xMin] - $halo }] [expr { [$low yMax] - 2 * $halo }] \
      [expr { [$low xMax] + $halo }] [expr { [$up yMin] + 2 * $halo }]]
  }
}

# SIGNAL METAL ON M5 NEAR THE GAPS
# The router has used M5 between the strap ends. A bridge that would come within the wide-metal
# spacing of a signal wire or via on M5 is left out, to avoid a short or a spacing error.
set blockers {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" } { continue }
  set wire [$net getWire]
  set box [$wire getBBox]
  set near 0
  foreach band $bands {
    lassign $band x0 y0 x1 y1
    if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } { set near 1 }
  }
  if { !$near } { continue }
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } { set via [$shape getVia] }
      if { $m5 ne [$via getBottomLayer] && $m5 ne [$via getTopLayer] } { continue }
    } elseif { [$shape getTechLayer] ne $m5 } {
      continue
    }
    lappend blockers [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
}

# BRIDGES AND VIAS
# Each gap is closed on M5 at the straps' own tracks, with M4-M5 vias on the rails under the
# bridge and M5-M6 vias on the mesh straps across it. Nothing on M7 to M9 changes.
set bridges 0
set skipped 0
set vias 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set via45 [grid_via $net M4]
  set via56 [grid_via $net M5]
  set m5_straps [stripes $net $m5]
  set m6_straps [stripes $net $m6]

  foreach pair $pairs {
    lassign $pair lower upper
    set low [$lower getBBox]
    set up [$upper getBBox]

    # pin rails on M4
    set rails {}
    foreach inst $pair {
      set box [$inst getBBox]
      set mirror_x [expr { [$inst getOrient] in {MY R180} }]
      set mirror_y [expr { [$inst getOrient] in {MX R180} }]
      foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if { [$geometry getTechLayer] ne $m4 } { continue }
          set x0 [expr { $mirror_x ? [$box xMax] - [$geometry xMax] : [$box xMin] + [$geometry xMin] }]
          set x1 [expr { $mirror_x ? [$box xMax] - [$geometry xMin] : [$box xMin] + [$geometry xMax] }]
          set y0 [expr { $mirror_y ? [$box yMax] - [$geometry yMax] : [$box yMin] + [$geometry yMin] }]
          set y1 [expr { $mirror_y ? [$box yMax] - [$geometry yMin] : [$box yMin] + [$geometry yMax] }]
          lappend rails [list $x0 $y0 $x1 $y1]
        }
      }
    }

    # strap ends facing each other
    foreach below $m5_straps {
      if { [$below xMin] < [$low xMin] - $halo || [$below xMax] > [$low xMax] + $halo } { continue }
      if { [$below yMax] < [$low yMax] - 2 * $halo || [$below yMax] >= [$up yMin] } { continue }
      foreach above $m5_straps {
        if { [$above xMin] != [$below xMin] } { continue }
        if { [$above yMin] <= [$low yMax] || [$above yMin] > [$up yMin] + 2 * $halo } { continue }
        set x [expr { ([$below xMin] + [$below xMax]) / 2 }]
        set bottom [$below yMax]
        set top [$above yMin]

        set clear 1
        foreach blocker $blockers {
          lassign $blocker x0 y0 x1 y1
          if { $x0 < [$below xMax] + $spacing && $x1 > [$below xMin] - $spacing \
            && $y0 < $top + $spacing && $y1 > $bottom - $spacing } { set clear 0 }
        }
        if { !$clear } {
          incr skipped
          continue
        }

        odb::dbSBox_create $swire $m5 [$below xMin] $bottom [$below xMax] $top STRIPE
        incr bridges
        foreach rail $rails {
          lassign $rail x0 y0 x1 y1
          if { $y0 > $bottom && $y1 < $top && $x0 < $x && $x1 > $x } {
            odb::dbSBox_create $swire $via45 $x [expr { ($y0 + $y1) / 2 }] STRIPE
            incr vias
          }
        }
        foreach strap $m6_straps {
          set y [expr { ([$strap yMin] + [$strap yMax]) / 2 }]
          if { $y >= $bottom && $y <= $top && [$strap xMin] < $x && [$strap xMax] > $x } {
            odb::dbSBox_create $swire $via56 $x $y STRIPE
            incr vias
          }
        }
      }
    }
  }
}
puts "spare grid: [llength $pairs] stacked macro pairs, $bridges M5 bridges, $skipped left out, $vias vias"
