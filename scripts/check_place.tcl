# REPORT
namespace eval check_place {
  variable misses {}
  variable items 0
  variable unmatched {}

  proc expect { ok what } {
    variable misses
    variable items
    incr items
    if { !$ok } { lappend misses $what }
  }

  proc finish { } {
    variable misses
    variable items
    foreach miss $misses { puts "  MISS  $miss" }
    set verdict [expr { [llength $misses] ? "FAIL" : "PASS" }]
    puts "PLACE CHECK $verdict: [llength $misses] misses in $items items"
    exit [expr { [llength $misses] ? 1 : 0 }]
  }

  proc cannot_run { why } {
    puts "PLACE CHECK FAIL: cannot run: $why"
    exit 1
  }
}

# INPUTS
foreach name { CHECK_DEF CHECK_SDC CHECK_LEFS CHECK_LIBS } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } { check_place::cannot_run "$name is not set" }
}
foreach path [list $::env(CHECK_DEF) $::env(CHECK_SDC) {*}$::env(CHECK_LEFS) {*}$::env(CHECK_LIBS)] {
  if { ![file isfile $path] } { check_place::cannot_run "$path does not exist" }
}

if { [catch {
  foreach lef $::env(CHECK_LEFS) { read_lef $lef }
  foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
  read_def $::env(CHECK_DEF)
} error] } {
  check_place::cannot_run $error
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS THAT MATCH NOTHING
# Every query of the SDC goes through a wrapper that notes an empty answer.
foreach command { get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins } {
  rename ::$command ::check_place::$command
  proc ::$command { args } [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::check_place::COMMAND {*}$args]]
    if { ![llength $found] && "-quiet" ni $args } { lappend ::check_place::unmatched "COMMAND $args" }
    return $found
  }]
}
if { [catch { read_sdc $::env(CHECK_SDC) } error] } {
  check_place::expect 0 "the SDC stops: $error"
}
foreach query $check_place::unmatched {
  check_place::expect 0 "the SDC query '$query' matches nothing"
}
check_place::expect 1 "every SDC query matches"

# UNCONSTRAINED ENDPOINTS
with_output_to_variable setup {
  check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -loops -generated_clocks
}
set found [dict create]
foreach line [split $setup \n] {
  if { [regexp {^(Warning|Error)} $line] } {
    set heading [string trim $line]
    dict set found $heading {}
  } elseif { [string trim $line] ne "" && [info exists heading] } {
    dict lappend found $heading [string trim $line]
  }
}
dict for {heading names} $found {
  check_place::expect 0 "$heading [lrange $names 0 4]"
}
check_place::expect [expr { [string trim $setup] eq "" }] "check_setup is clean"

# MACROS
set core [$block getCoreArea]
set grid [expr { int(round([[ord::get_db_tech] getManufacturingGrid])) }]
if { $grid <= 0 } { set grid 1 }
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { lappend macros $inst }
}
check_place::expect [llength $macros] "the layout holds macros"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  check_place::expect [expr { [$inst getPlacementStatus] in { PLACED FIRM LOCKED FIXED COVER } }] "macro $name is placed ([$inst getPlacementStatus])"
  check_place::expect [expr { [$inst getOrient] in { R0 MY } }] "macro $name is upright ([$inst getOrient], R0 or MY)"
  check_place::expect [expr { [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] }] \
    "macro $name lies inside the core"
  lassign [$inst getOrigin] x y
  check_place::expect [expr { $x % $grid == 0 && $y % $grid == 0 }] "macro $name is on the manufacturing grid"
}
for { set first 0 } { $first < [llength $macros] } { incr first } {
  for { set second [expr { $first + 1 }] } { $second < [llength $macros] } { incr second } {
    set a [[lindex $macros $first] getBBox]
    set b [[lindex $macros $second] getBBox]
    set apart [expr { [$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin] }]
    check_place::expect $apart "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] do not overlap"
  }
}

# LEGAL PLACEMENT
if { [catch { check_placement -verbose } error] } {
  check_place::expect 0 "check_placement: $error"
} else {
  check_place::expect 1 "check_placement"
}

# SUPPLIES
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if { $kind ni { POWER GROUND } } { continue }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $kind } { lappend loose "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
check_place::expect [expr { ![llength $loose] }] "[llength $loose] supply pins are on no supply net: [lrange $loose 0 4]"
foreach net [$block getNets] {
  if { [$net getSigType] ni { POWER GROUND } } { continue }
  if { [catch { check_power_grid -net [$net getName] } error] } {
    check_place::expect 0 "check_power_grid -net [$net getName]: $error"
  } else {
    check_place::expect 1 "check_power_grid -net [$net getName]"
  }
}

check_place::finish
