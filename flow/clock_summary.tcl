# CLOCK TREE FIGURES
# Latency of the rising edge at every register and macro clock pin, taken midway between its
# early and late arrival, per clock, corner and branch (the regional gate or trunk tap above
# it); then the regional gates' clock pins and their enable slack.

proc rise_latency { pin scene clock } {
  with_output_to_variable text { report_arrival -scene $scene -digits 2 $pin }
  if { [regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
    return [expr { ($early + $late) / 2 }]
  }
  return ""
}

# The gate or tap above a clock pin, or the clock port for the trees of clk_tx and clk_rx.
proc clock_branch { inst_name pin_name } {
  set block [ord::get_db_block]
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  for { set depth 0 } { $depth < 40 } { incr depth } {
    if { [string match clock_tap_* [$net getName]] } { return [$net getName] }
    if { [llength [$net getBTerms]] } { return [[lindex [$net getBTerms] 0] getName] }
    set driver [[$net getFirstOutput] getInst]
    if { [string match ICG* [[$driver getMaster] getName]] } { return [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
  return unknown
}

proc clock_sinks { clock } {
  set pins [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -edge_triggered -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } { continue }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if { [get_property $pin is_register_clock] && [lsearch -exact [get_property $pin clocks] [get_clocks $clock]] >= 0 } {
        lappend pins $pin
      }
    }
  }
  return [lsort -unique $pins]
}

# {branch {latency ...}} over the sinks of a clock at one corner
proc branch_latencies { clock scene } {
  set branches [dict create]
  foreach pin [clock_sinks $clock] {
    set latency [rise_latency $pin $scene $clock]
    if { $latency eq "" } { continue }
    set name [get_full_name [get_property $pin instance]]
    dict lappend branches [clock_branch $name [get_property [get_property $pin liberty_port] name]] $latency
  }
  return $branches
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

proc range_line { label values } {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "%-30s %6d %8.1f %8.1f %8.1f" $label [llength $values] $low $high [expr { $high - $low }]]
}

proc clock_summary { file } {
  set out [open $file w]
  set scenes [lmap scene [sta::scenes] { $scene name }]
  puts $out [format "%-30s %6s %8s %8s %8s" "clock, corner, branch" sinks min max skew]
  foreach clock { clk_core clk_tx clk_rx } {
    set sinks [clock_sinks $clock]
    foreach scene $scenes {
      set all {}
      set macros {}
      set branches [dict create]
      foreach pin $sinks {
        set latency [rise_latency $pin $scene $clock]
        if { $latency eq "" } { continue }
        lappend all $latency
        set inst [get_property $pin instance]
        set name [get_full_name $inst]
        if { [[[[ord::get_db_block] findInst $name] getMaster] isBlock] } { lappend macros $latency }
        dict lappend branches [clock_branch $name [get_property [get_property $pin liberty_port] name]] $latency
      }
      if { ![llength $all] } { puts $out "$clock $scene: no sink"; continue }
      set worst_slew 0.0
      foreach pin $sinks {
        set slew [get_property $pin slew_max]
        if { $slew > $worst_slew } { set worst_slew $slew; set worst_pin [get_full_name $pin] }
      }
      puts $out "[range_line "$clock $scene" $all]   slew [format %.1f $worst_slew] at $worst_pin"
      if { [llength $macros] } { puts $out [range_line "  macros" $macros] }
      foreach branch [lsort [dict keys $branches]] {
        puts $out [range_line "  $branch" [dict get $branches $branch]]
      }
    }
  }

  puts $out ""
  puts $out [format "%-24s %-6s %8s %8s %10s %10s" gate corner arrival spread "setup ENA" "hold ENA"]
  foreach scene $scenes {
    set arrivals {}
    foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
      lappend arrivals [list [get_full_name $gate] [rise_latency [get_pins [get_full_name $gate]/CLK] $scene clk_core]]
    }
    set values [lmap entry $arrivals { lindex $entry 1 }]
    set spread [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }]
    foreach entry $arrivals {
      lassign $entry name arrival
      set enable [get_pins $name/ENA]
      puts $out [format "%-24s %-6s %8.1f %8.1f %10.1f %10.1f" $name $scene $arrival $spread \
        [get_property $enable slack_max] [get_property $enable slack_min]]
    }
  }
  close $out
  puts [exec cat $file]
}
