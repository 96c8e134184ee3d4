# Worst setup and hold path into each register of the ECO and into the capture gate's enable.
# A register or pin that is not found, or a path that the timer does not report, fails the run.
foreach name { PATHS_DEF PATHS_SPEF PATHS_SDC PATHS_LEFS PATHS_LIBS PATHS_REGISTERS PATHS_OUT } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    puts "ECO PATHS FAIL: $name is not set"
    exit 1
  }
}
foreach lef $::env(PATHS_LEFS) { read_lef $lef }
foreach lib $::env(PATHS_LIBS) { read_liberty $lib }
read_def $::env(PATHS_DEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)
set block [ord::get_db_block]

# ENDPOINTS
# Registers are named without the cell suffix; the capture gate's enable pin is added last.
set endpoints {}
foreach line [split [string trim [exec cat $::env(PATHS_REGISTERS)]] \n] {
  set register [string trim [lindex [split $line "#"] 0]]
  if { $register eq "" } { continue }
  set pattern [string map {[ \\[ ] \\]} $register]
  set found {}
  foreach inst [$block getInsts] {
    if { [string first "${pattern}\$" [$inst getName]] == 0 } { lappend found [$inst getName] }
  }
  if { [llength $found] != 1 } {
    puts "ECO PATHS FAIL: register $register matches [llength $found] cells"
    exit 1
  }
  lappend endpoints [list $register "[lindex $found 0]/D"]
}
lappend endpoints [list "capture gate enable" "u_cg_capture.u_icg/ENA"]

set out [open $::env(PATHS_OUT) w]
puts $out "endpoint,check,slack_ps,startpoint"
foreach endpoint $endpoints {
  lassign $endpoint label pin_name
  set pin [get_pins -quiet $pin_name]
  if { [llength $pin] == 0 } {
    puts "ECO PATHS FAIL: no pin $pin_name"
    exit 1
  }
  foreach check { max min } {
    sta::redirect_string_begin
    set failed [catch { report_checks -to $pin -path_delay $check -digits 1 } error]
    set text [sta::redirect_string_end]
    if { $failed || ![regexp {Startpoint: (\S+)} $text -> start]
         || ![regexp {\n\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack] } {
      puts "ECO PATHS FAIL: no $check path to $pin_name $error"
      exit 1
    }
    puts $out "$label,[expr { $check eq "max" ? "setup" : "hold" }],$slack,$start"
  }
}
close $out
puts [exec cat $::env(PATHS_OUT)]
puts "ECO PATHS DONE"
