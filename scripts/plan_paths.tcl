# Failing setup paths of a routed layout, for the speed-grade plan: every endpoint that misses at
# the corner (or comes within PLAN_SLACK_PS of missing), its worst path as JSON, and the place and kind of each instance on those paths.
# A missing setting, a file that does not read or an empty report fails the run.
foreach name { PLAN_DEF PLAN_SPEF PLAN_SDC PLAN_LEFS PLAN_LIBS PLAN_OUT PLAN_DELAY } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    puts "PLAN PATHS FAIL: $name is not set"
    exit 1
  }
}
foreach lef $::env(PLAN_LEFS) { read_lef $lef }
foreach lib $::env(PLAN_LIBS) { read_liberty $lib }
read_def $::env(PLAN_DEF)
set ::clock_tree_built 1
foreach sdc $::env(PLAN_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
read_spef $::env(PLAN_SPEF)

file mkdir $::env(PLAN_OUT)
# One path an endpoint below the slack bound (0 unless PLAN_SLACK_PS is set), the worst first.
set slack_bound 0
if { [info exists ::env(PLAN_SLACK_PS)] && $::env(PLAN_SLACK_PS) ne "" } { set slack_bound $::env(PLAN_SLACK_PS) }
report_checks -path_delay $::env(PLAN_DELAY) -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_bound \
  -format json -fields {net fanout} > $::env(PLAN_OUT)/paths.json

# Message port: the worst setup path from each input and to each output.
set out [open $::env(PLAN_OUT)/message_port.tsv w]
foreach port [get_ports -quiet msg_*] {
  set name [get_full_name $port]
  if { [sta::port_direction $port] eq "input" } {
    set ends [find_timing_paths -from $port -path_delay max]
  } else {
    set ends [find_timing_paths -to $port -path_delay max]
  }
  foreach end $ends {
    puts $out [join [list $name [sta::port_direction $port] [format %.1f [expr {[$end slack] * 1e12}]] \
      [get_full_name [[$end path] pin]]] \t]
  }
}
close $out

# Instances: name, master, macro or not, centre in um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PLAN_OUT)/instances.tsv w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  puts $out [join [list [$inst getName] [$master getName] [expr {[$master isBlock] ? 1 : 0}] \
    [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
    [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]] \t]
}
close $out
set out [open $::env(PLAN_OUT)/ports.tsv w]
foreach term [$block getBTerms] {
  set box [$term getBBox]
  puts $out [join [list [$term getName] [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
    [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]] \t]
}
close $out
if { [file size $::env(PLAN_OUT)/paths.json] == 0 } {
  puts "PLAN PATHS FAIL: empty path report"
  exit 1
}
puts "PLAN PATHS DONE"
