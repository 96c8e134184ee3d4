namespace eval clock_report {
  variable gates { u_cg_filter0 u_cg_filter1 u_cg_kernel u_cg_capture u_cg_adapt }
  variable domains { clk_core clk_tx clk_rx }
  variable max_insertion 350.0
  variable max_skew 80.0
  variable max_gate_arrival 180.0
  variable max_gate_spread 40.0
  variable min_gated_share 70.0
  variable rows {}
  variable misses {}

  proc cannot_run { why } {
    puts "CLOCK REPORT FAIL: cannot run: $why"
    exit 1
  }

  # One line of the hand-off view: corner, item, name, value, limit, result.
  proc row { item name value limit ok } {
    variable rows
    variable misses
    set result [expr { $ok ? "met" : "MISS" }]
    lappend rows [list $::env(CLOCK_CORNER) $item $name $value $limit $result]
    if { !$ok } { lappend misses "$item $name: $value against $limit" }
  }

  proc note { item name value } {
    variable rows
    lappend rows [list $::env(CLOCK_CORNER) $item $name $value "" ""]
  }

  proc ps { value } { format %.1f $value }
}

# INPUTS
foreach name { CLOCK_DEF CLOCK_SDC CLOCK_LEFS CLOCK_LIBS CLOCK_CORNER CLOCK_REPORT } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } { clock_report::cannot_run "$name is not set" }
}
set inputs [list $::env(CLOCK_DEF) $::env(CLOCK_SDC) {*}$::env(CLOCK_LEFS) {*}$::env(CLOCK_LIBS)]
foreach name { CLOCK_SPEF CLOCK_RC CLOCK_GRADE_SDC } {
  if { [info exists ::env($name)] && $::env($name) ne "" } { lappend inputs $::env($name) }
}
foreach path $inputs {
  if { ![file isfile $path] } { clock_report::cannot_run "$path does not exist" }
}

# CLOCK PATH SLEW LIMIT
# The limit is taken from the SDC text, since the timer keeps no query for it.
set slew_limit ""
set sdc [open $::env(CLOCK_SDC)]
foreach line [split [read $sdc] \n] {
  if { ![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line] } { continue }
  if { ![regexp {set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)} $line -> value] } {
    clock_report::cannot_run "unparsed clock path limit: $line"
  }
  if { $slew_limit eq "" || $value < $slew_limit } { set slew_limit $value }
}
close $sdc

# DESIGN AND TIMING
if { [catch {
  foreach lef $::env(CLOCK_LEFS) { read_lef $lef }
  foreach lib $::env(CLOCK_LIBS) { read_liberty $lib }
  read_def $::env(CLOCK_DEF)
} error] } {
  clock_report::cannot_run $error
}
set block [ord::get_db_block]

# The port budgets of the SDC count from the built tree once this is set.
set ::clock_tree_built 1
if { [info exists ::env(CLOCK_GRADE_SDC)] && $::env(CLOCK_GRADE_SDC) ne "" } {
  if { [catch { read_sdc $::env(CLOCK_GRADE_SDC) } error] } { clock_report::cannot_run "the grade SDC stops: $error" }
}
if { [catch { read_sdc $::env(CLOCK_SDC) } error] } { clock_report::cannot_run "the SDC stops: $error" }
set_propagated_clock [all_clocks]

# Drivers whose nets the SPEF leaves bare, in whole or in part, are kept to be held against the trees.
set bare_drivers [dict create]
if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne "" } {
  if { [catch { read_spef $::env(CLOCK_SPEF) } error] } { clock_report::cannot_run "the SPEF stops: $error" }
  set parasitics "extracted ([file tail $::env(CLOCK_SPEF)])"
  sta::redirect_string_begin
  set failed [catch { report_parasitic_annotation -report_unannotated } error]
  set text [sta::redirect_string_end]
  if { $failed } { clock_report::cannot_run "parasitic annotation: $error" }
  foreach line [split $text \n] {
    if { [regexp {^Found \d+ } $line] || [regexp {^  \S} $line] || [string trim $line] eq "" } { continue }
    if { ![regexp {^ (\S+)$} $line -> driver] } { clock_report::cannot_run "unparsed annotation line: $line" }
    dict set bare_drivers $driver 1
  }
} elseif { [info exists ::env(CLOCK_RC)] && $::env(CLOCK_RC) ne "" } {
  source $::env(CLOCK_RC)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  clock_report::cannot_run "neither CLOCK_SPEF nor CLOCK_RC is set"
}
clock_report::note parasitics all $parasitics

# Rising-edge arrival at a clock pin, early and late, from the timer's arrival report.
proc clock_report::arrival { pin clock } {
  sta::redirect_string_begin
  set failed [catch { report_arrival -digits 3 $pin } error]
  set text [sta::redirect_string_end]
  if { $failed } { cannot_run "arrival at [get_full_name $pin]: $error" }
  set head "($clock ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    cannot_run "no rising arrival of $clock at [get_full_name $pin]"
  }
  return [list $early $late]
}

# CLOCK NETWORKS
# Each clock is followed from its port through every cell with one output. A register clock pin
# ends a branch, and a gate's CLK pin continues on GCLK with the branch marked as gated. The
# two-clock macros' write clocks have no register arcs in their Liberty, so a macro pin named
# after a clock is taken as a sink too.
proc clock_report::trace { clock } {
  set block [ord::get_db_block]
  set sinks {}
  set gates {}
  set tree_pins {}
  set tree_cells 0
  set stray {}
  set todo [list [list $clock 0 1]]
  set seen [dict create]
  while { [llength $todo] } {
    set todo [lassign $todo entry]
    lassign $entry driver gated from_port
    if { $from_port } {
      set bterm [$block findBTerm $driver]
      if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } { cannot_run "no net on port $driver" }
      set net [get_nets [[$bterm getNet] getName]]
    } else {
      lappend tree_pins $driver
      set net [get_nets -quiet -of_objects $driver]
    }
    if { $net eq "" } { continue }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      if { [dict exists $seen $name] } { continue }
      dict set seen $name 1
      lappend tree_pins $load
      set inst [get_cells -of_objects $load]
      set master [get_property $inst ref_name]
      set pin [get_property $load lib_pin_name]
      set macro [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
      if { [get_property $load is_register_clock] || ($macro && [string match *clk $pin]) } {
        lappend sinks [list $load $gated $macro]
      } elseif { [string match ICG* $master] } {
        if { $pin ne "CLK" } {
          lappend stray $name
          continue
        }
        lappend gates [list [get_full_name $inst] $load]
        lappend todo [list [get_pins -of_objects $inst -filter "direction == output"] 1 0]
      } else {
        set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
        if { [llength $outputs] != 1 } {
          lappend stray $name
          continue
        }
        incr tree_cells
        lappend todo [list $outputs $gated 0]
      }
    }
  }
  return [list $sinks $gates $tree_pins $tree_cells $stray]
}

# DOMAINS
set gate_found [dict create]
set all_tree_pins {}
foreach clock $clock_report::domains {
  if { [get_clocks -quiet $clock] eq "" } { clock_report::cannot_run "the SDC defines no clock $clock" }
  lassign [clock_report::trace $clock] sinks gates tree_pins tree_cells stray
  lappend all_tree_pins {*}$tree_pins

  set bare {}
  foreach pin [list [get_ports $clock] {*}$tree_pins] {
    if { [dict exists $bare_drivers [get_full_name $pin]] } { lappend bare [get_full_name $pin] }
  }
  if { [llength $bare] } {
    clock_report::row "clock nets without parasitics" $clock "[llength $bare] ([lindex $bare 0])" 0 0
  }
  if { ![llength $sinks] } { clock_report::cannot_run "$clock reaches no register" }
  foreach name $stray { clock_report::row "clock reaches a data pin" $name $clock "a clock pin" 0 }
  clock_report::row "clock tree cells" $clock $tree_cells "at least 1" [expr { $tree_cells > 0 }]

  set earliest ""
  set latest ""
  set flops 0
  set gated_flops 0
  foreach sink $sinks {
    lassign $sink pin gated macro
    lassign [clock_report::arrival $pin $clock] early late
    set name [get_full_name $pin]
    dict set latency $clock $name $late
    if { $earliest eq "" || $late < [lindex $earliest 1] } { set earliest [list $name $late] }
    if { $latest eq "" || $late > [lindex $latest 1] } { set latest [list $name $late] }
    if { $macro } {
      clock_report::note "macro clock pin latency (ps)" $name [clock_report::ps $late]
    } else {
      incr flops
      if { $gated } { incr gated_flops }
    }
  }
  set insertion [lindex $latest 1]
  set skew [expr { $insertion - [lindex $earliest 1] }]
  clock_report::note "sinks" $clock [llength $sinks]
  clock_report::row "insertion delay (ps)" $clock [clock_report::ps $insertion] $clock_report::max_insertion \
    [expr { $insertion <= $clock_report::max_insertion }]
  clock_report::row "skew (ps)" $clock [clock_report::ps $skew] $clock_report::max_skew \
    [expr { $skew <= $clock_report::max_skew }]
  clock_report::note "latest sink" $clock [lindex $latest 0]
  clock_report::note "earliest sink" $clock [lindex $earliest 0]

  foreach gate $gates {
    lassign $gate inst pin
    if { $clock ne "clk_core" } {
      clock_report::row "gate on another clock" $inst $clock clk_core 0
      continue
    }
    dict set gate_found $inst $pin
  }

  # GATED SHARE
  if { $clock eq "clk_core" } {
    set share [expr { 100.0 * $gated_flops / $flops }]
    clock_report::note "clk_core flops" all $flops
    clock_report::note "clk_core flops behind a gate" all $gated_flops
    clock_report::row "gated share (%)" clk_core [format %.1f $share] $clock_report::min_gated_share \
      [expr { $share >= $clock_report::min_gated_share }]
  }
}

# REGIONAL GATES
set arrivals {}
foreach gate $clock_report::gates {
  set matches [dict keys $gate_found "$gate.*"]
  if { [llength $matches] != 1 } {
    clock_report::row "regional gate" $gate "[llength $matches] found" 1 0
    continue
  }
  set inst [lindex $matches 0]
  set pin [dict get $gate_found $inst]
  lassign [clock_report::arrival $pin clk_core] early late
  lappend arrivals $late
  clock_report::row "gate arrival (ps)" $gate [clock_report::ps $late] $clock_report::max_gate_arrival \
    [expr { $late <= $clock_report::max_gate_arrival }]

  set enable [get_pins -quiet $inst/ENA]
  if { $enable eq "" } { clock_report::cannot_run "$inst has no ENA pin" }
  set slack [get_property $enable slack_max]
  if { ![string is double -strict $slack] || abs($slack) > 1e20 } {
    clock_report::row "enable slack (ps)" $gate "unconstrained" "above 0" 0
  } else {
    clock_report::row "enable slack (ps)" $gate [clock_report::ps $slack] "above 0" [expr { $slack > 0 }]
  }
  set hold [get_property $enable slack_min]
  if { ![string is double -strict $hold] || abs($hold) > 1e20 } {
    clock_report::row "enable hold slack (ps)" $gate "unconstrained" "above 0" 0
  } else {
    clock_report::row "enable hold slack (ps)" $gate [clock_report::ps $hold] "above 0" [expr { $hold > 0 }]
  }
}
set extra [lsearch -all -inline -not -regexp [dict keys $gate_found] "^([join $clock_report::gates |])\\."]
foreach inst $extra { clock_report::row "gate outside the plan" $inst present absent 0 }
if { [llength $arrivals] } {
  set spread [expr { [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] }]
  clock_report::row "gate spread (ps)" all [clock_report::ps $spread] $clock_report::max_gate_spread \
    [expr { [llength $arrivals] == [llength $clock_report::gates] && $spread <= $clock_report::max_gate_spread }]
}

# CLOCK TREE SLEW
if { $slew_limit eq "" } {
  clock_report::note "clock pin slew" all "no clock path limit in the SDC"
} else {
  set worst ""
  set over 0
  foreach pin [lsort -unique $all_tree_pins] {
    set slew [get_property $pin slew_max]
    if { ![string is double -strict $slew] } { clock_report::cannot_run "no slew at [get_full_name $pin]" }
    if { $slew > $slew_limit } { incr over }
    if { $worst eq "" || $slew > [lindex $worst 1] } { set worst [list [get_full_name $pin] $slew] }
  }
  clock_report::note "clock tree pins" all [llength [lsort -unique $all_tree_pins]]
  clock_report::row "clock pin slew (ps)" [lindex $worst 0] [clock_report::ps [lindex $worst 1]] $slew_limit [expr { $over == 0 }]
  clock_report::row "clock pins over the slew limit" all $over 0 [expr { $over == 0 }]
}

# REPORT
set out [open $::env(CLOCK_REPORT) w]
puts $out "corner,item,name,value,limit,result"
foreach entry $clock_report::rows { puts $out [join $entry ,] }
close $out
if { [info exists ::env(CLOCK_SINKS)] && $::env(CLOCK_SINKS) ne "" } {
  set out [open $::env(CLOCK_SINKS) w]
  puts $out "clock,pin,latency_ps"
  dict for {clock pins} $latency {
    dict for {pin late} $pins { puts $out "$clock,$pin,[clock_report::ps $late]" }
  }
  close $out
}

foreach entry $clock_report::rows {
  lassign $entry corner item name value limit result
  puts [format "  %-3s %-32s %-34s %12s %8s %s" $corner $item $name $value $limit $result]
}
foreach miss $clock_report::misses { puts "  MISS  $::env(CLOCK_CORNER) $miss" }
set verdict [expr { [llength $clock_report::misses] ? "FAIL" : "PASS" }]
puts "CLOCK REPORT $verdict at $::env(CLOCK_CORNER): [llength $clock_report::misses] misses, report in $::env(CLOCK_REPORT)"
exit [expr { [llength $clock_report::misses] ? 1 : 0 }]
