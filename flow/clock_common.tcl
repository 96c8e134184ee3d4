namespace eval clock {
  # PLACES
  proc microns { value } {
    return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
  }

  proc location { inst } {
    set box [$inst getBBox]
    return [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
  }

  proc centroid { iterms } {
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] } { continue }
      lassign [location $inst] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr count
    }
    if { !$count } { error "no placed cell among [llength $iterms] pins" }
    return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
  }

  proc place_at { inst x y } {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    $inst setLocation [expr { round($x * $dbu - [$master getWidth] / 2.0) }] [expr { round($y * $dbu - [$master getHeight] / 2.0) }]
    $inst setPlacementStatus PLACED
  }

  # NETLIST EDITS
  # A new buffer takes the given loads off their net and drives them from its own output net,
  # named after it with _out (a cell and a net of one name break the netlist's readers).
  proc add_buffer { master_name name input_net loads x y } {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if { $master eq "NULL" } { error "no cell $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    place_at $inst $x $y
    return $inst
  }

  proc is_buffer { master } {
    return [regexp {^(BUF|HB)} [$master getName]]
  }

  proc is_inverter { master } {
    return [regexp {^(INV|CKINV)} [$master getName]]
  }

  # Cells between a gate's enable pin and the register that drives it, register last.
  proc enable_cells { gate } {
    set cells {}
    set net [[$gate findITerm ENA] getNet]
    for { set depth 0 } { $depth < 4 } { incr depth } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } { error "enable of [$gate getName] has no driver" }
      set inst [$driver getInst]
      set master [$inst getMaster]
      lappend cells $inst
      if { [is_buffer $master] || [is_inverter $master] } {
        set net [[$inst findITerm A] getNet]
        continue
      }
      if { [regexp {^(SDF|DFF)} [$master getName]] } { return $cells }
      error "enable of [$gate getName] comes from [$master getName], not a register"
    }
    error "enable of [$gate getName] lies more than four cells from its register"
  }

  # The clock port behind a net, through buffers and inverters.
  proc root_port { net } {
    for { set depth 0 } { $depth < 40 && $net ne "NULL" } { incr depth } {
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] eq "INPUT" } { return [$bterm getName] }
      }
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } { return "" }
      set inst [$driver getInst]
      if { ![is_buffer [$inst getMaster]] && ![is_inverter [$inst getMaster]] } { return "" }
      set net [[$inst findITerm A] getNet]
    }
    return ""
  }

  # TREE WALK
  # Nets of the ungated tree of a clock port that drive register clock pins, each with its count
  # of inversions from the port. Clock gates end the walk.
  proc leaf_nets { port } {
    set leaves {}
    set queue [list [list [[[ord::get_db_block] findBTerm $port] getNet] 0]]
    while { [llength $queue] } {
      set queue [lassign $queue entry]
      lassign $entry net parity
      set registers 0
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } { continue }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [is_buffer $master] || [is_inverter $master] } {
          set output [[$inst findITerm Y] getNet]
          if { $output ne "NULL" } {
            lappend queue [list $output [expr { ($parity + [is_inverter $master]) % 2 }]]
          }
        } elseif { [regexp {^(SDF|DFF)} [$master getName]] } {
          incr registers
        }
      }
      if { $registers } { lappend leaves [list $net $parity $registers] }
    }
    return $leaves
  }
}
