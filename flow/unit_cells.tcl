# NETLIST
set netlist [lindex $argv 0]
set in [open $netlist]
set text [read $in]
close $in

set total 0
foreach {all cell name} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+)\s+\\?(\S+)\s+\(} $text] {
  if { $cell eq "module" } { continue }
  set unit [lindex [split $name .] 0]
  if { $unit eq $name } { set unit top }
  if { [string match u_cg_* $unit] || [string match u_rst_*_sync $unit] } { set unit top }
  if { [regexp {^u_column_} $unit] } { set unit u_adapt }
  dict incr cells $unit
  if { [regexp {^(S?DFF|SDF)} $cell] } { dict incr flops $unit }
  incr total
}

puts [format "%-14s %8s %8s" unit cells flops]
foreach unit [lsort [dict keys $cells]] {
  set count [expr { [dict exists $flops $unit] ? [dict get $flops $unit] : 0 }]
  puts [format "%-14s %8d %8d" $unit [dict get $cells $unit] $count]
}
puts [format "%-14s %8d" total $total]
