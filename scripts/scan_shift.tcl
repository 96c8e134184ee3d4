proc cannot_run { why } {
  puts "SCAN SHIFT FAIL: cannot run: $why"
  exit 1
}

if { [llength $argv] ni {3 4} } { cannot_run "usage: tclsh scan_shift.tcl CHAIN_TABLE NETLIST PLUSARGS_OUT ?SPARE_LIST?" }
lassign $argv table_file netlist_file plusargs_file spare_file
set inputs [list $table_file $netlist_file]
if { $spare_file ne "" } { lappend inputs $spare_file }
foreach path $inputs {
  if { ![file isfile $path] } { cannot_run "$path does not exist" }
}

# CHAIN TABLE
# Lines of chain, position and instance, each chain numbered from position 0 without a gap.
set chains [dict create]
set in [open $table_file]
set number 0
foreach line [split [read $in] \n] {
  incr number
  if { $number == 1 } {
    if { $line ne "chain\tposition\tinstance" } { cannot_run "$table_file has no header line" }
    continue
  }
  if { $line eq "" } { continue }
  set fields [split $line \t]
  lassign $fields chain position instance
  if { [llength $fields] != 3 || ![string is integer -strict $chain] || ![string is integer -strict $position] } {
    cannot_run "$table_file line $number is not chain, position, instance: $line"
  }
  set expected [expr { [dict exists $chains $chain] ? [llength [dict get $chains $chain]] : 0 }]
  if { $position != $expected } { cannot_run "$table_file line $number: chain $chain position $position after $expected flops" }
  dict lappend chains $chain [string map {\\ {}} $instance]
}
close $in
if { [lsort -integer [dict keys $chains]] ne {0 1 2 3 4 5 6 7} } {
  cannot_run "$table_file holds chains [lsort -integer [dict keys $chains]], not 0 to 7"
}

# SCAN FLOPS OF THE NETLIST
set scan_flops [dict create]
set in [open $netlist_file]
while { [gets $in line] >= 0 } {
  if { [regexp {^\s*(SDFH\S*)\s+(\\\S+|[^\s(]+)\s*\(} $line -> master name] } {
    dict set scan_flops [string trimleft $name \\] $master
  }
}
close $in
if { ![dict size $scan_flops] } { cannot_run "$netlist_file holds no scan flop" }

# SPARE FLOPS
# The spare stage's flops join no chain. They are taken out by the stage's own list, and every
# one of them must be a scan flop of the netlist. A spare flop that an ECO has put into the
# function stays under the chain rule as role used. As role used_unscanned it is left off the
# chains like a spare and printed by name, because scan can neither set nor read it.
set spares 0
set listed_flops 0
set used 0
set unscanned {}
if { $spare_file ne "" } {
  set chain_of [dict create]
  dict for {chain flops} $chains {
    foreach flop $flops { dict set chain_of $flop $chain }
  }

  set in [open $spare_file]
  if { [gets $in] ne "instance,master,cluster,role" } { cannot_run "$spare_file has no header line" }
  while { [gets $in line] >= 0 } {
    if { [string trim $line] eq "" } { continue }
    lassign [split [string trimright $line \r] ,] instance master cluster role
    if { $role ni {spare tie used used_unscanned} } {
      cannot_run "$spare_file: role '$role' of $instance is not spare, tie, used or used_unscanned"
    }
    if { ![string match SDFH* $master] } { continue }
    if { ![dict exists $scan_flops $instance] } { cannot_run "spare flop $instance is no scan flop of $netlist_file" }
    incr listed_flops
    if { $role eq "used" } {
      if { ![dict exists $chain_of $instance] } { cannot_run "used spare flop $instance is on no chain of $table_file" }
      incr used
      continue
    }
    if { [dict exists $chain_of $instance] } {
      cannot_run "spare flop $instance is listed as $role but stands on chain [dict get $chain_of $instance] of $table_file"
    }
    dict unset scan_flops $instance
    if { $role eq "used_unscanned" } { lappend unscanned $instance } else { incr spares }
  }
  close $in
  if { $listed_flops == 0 } { cannot_run "$spare_file lists no spare flop" }
  puts "spare flops outside the chains: $spares"
  if { $used } { puts "used spare flops on the chains: $used" }
  foreach flop $unscanned {
    puts "used spare flop outside the chains, neither set nor read by scan: $flop"
  }
}

set listed 0
dict for {chain flops} $chains {
  foreach flop $flops {
    if { ![dict exists $scan_flops $flop] } { cannot_run "chain $chain: $flop is no scan flop of $netlist_file" }
    incr listed
  }
}
if { $listed != [dict size $scan_flops] } {
  cannot_run "[expr { [dict size $scan_flops] - $listed }] scan flops of $netlist_file are on no chain of $table_file"
}

# BENCH ARGUMENTS
set out [open $plusargs_file w]
dict for {chain flops} $chains {
  set length [llength $flops]
  puts $out "+length$chain=$length"
  puts $out "+parity$chain=[expr { $length % 2 }]"
  puts [format "chain %d: %5d stages, parity %d" $chain $length [expr { $length % 2 }]]
}
close $out
