namespace eval scan {
  # SYNCHRONIZERS
  proc synchronizer_paths {} {
    set paths {}
    set in [open $::env(SYNCHRONIZER_LIST)]
    foreach line [split [read $in] \n] {
      set line [string trim $line]
      if { $line ne "" } { lappend paths $line }
    }
    close $in
    if { ![llength $paths] } { error "no synchronizer listed in $::env(SYNCHRONIZER_LIST)" }
    return $paths
  }

  proc in_synchronizer { name paths } {
    foreach path $paths {
      if { [string first "$path." $name] == 0 } { return 1 }
    }
    return 0
  }

  # SCAN TWINS
  # DFFHQNx1..x3 map onto SDFHx1..x3 of the same threshold; both have D, CLK and QN.
  proc twin_name { master } {
    if { [regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt] } {
      return SDFHx${size}_ASAP7_75t_$vt
    }
    return ""
  }

  proc is_scan_flop { master } {
    return [regexp {^SDFHx[1-4]_ASAP7_75t_} $master]
  }

  # CLOCK ROOT OF A PIN
  # Walks back from a clock pin through clock gates and buffers to the clock port.
  proc clock_root { iterm } {
    set net [$iterm getNet]
    for { set depth 0 } { $net ne "NULL" && $depth < 32 } { incr depth } {
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] eq "INPUT" } { return [$bterm getName] }
      }
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } { return "" }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if { [string match ICG* $master] } {
        set net [[$inst findITerm CLK] getNet]
      } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
        set net [[$inst findITerm A] getNet]
      } else {
        return ""
      }
    }
    return ""
  }
}
