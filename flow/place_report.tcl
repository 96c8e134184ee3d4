# PLACED TIMING AND DATABASE
# Clocks are ideal here (no tree yet); the SDC's uncertainty, derates and port delays apply at SS.

set reports $::env(REPORTS_DIR)

proc clock_slack { clock delay } {
  with_output_to_variable text {
    report_checks -path_delay $delay -path_group $clock -group_path_count 100000 -slack_max 0 -format end
  }
  set worst ""
  set total 0.0
  set count 0
  foreach line [split $text \n] {
    if { [regexp {\s(-?[0-9.]+)\s+\(VIOLATED\)\s*$} $line -> slack] } {
      if { $worst eq "" || $slack < $worst } { set worst $slack }
      set total [expr { $total + $slack }]
      incr count
    }
  }
  if { $worst eq "" } {
    with_output_to_variable text { report_checks -path_delay $delay -path_group $clock -format end }
    regexp -line {\s(-?[0-9.]+)\s+\(MET\)\s*$} $text -> worst
  }
  return [list $worst $total $count]
}

set out [open $reports/place_timing.txt w]
puts $out [format "%-12s %10s %12s %8s %10s %8s" group "setup WNS" "setup TNS" failing "hold WNS" failing]
foreach clock [lsort [lmap item [all_clocks] { get_name $item }]] {
  lassign [clock_slack $clock max] setup_worst setup_total setup_count
  lassign [clock_slack $clock min] hold_worst hold_total hold_count
  puts $out [format "%-12s %10s %12.1f %8d %10s %8d" $clock $setup_worst $setup_total $setup_count $hold_worst $hold_count]
}
puts $out [format "%-12s %10.2f %12.1f %8s %10.2f" all [worst_slack -max] [total_negative_slack -max] "" [worst_slack -min]]
close $out
puts [exec cat $reports/place_timing.txt]

set out [open $reports/place_paths.txt w]
foreach clock [lsort [lmap item [all_clocks] { get_name $item }]] {
  with_output_to_variable text {
    report_checks -path_delay max -path_group $clock -group_path_count 10 -fields {fanout cap slew} -digits 1
  }
  puts $out $text
}
close $out

source $::env(DESIGN_ROOT)/scripts/utilization.tcl
source $::env(DESIGN_ROOT)/scripts/vt_share.tcl

write_def $::env(RESULTS_DIR)/placed.def
