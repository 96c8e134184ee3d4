source $::env(DESIGN_ROOT)/flow/clock_common.tcl
source $::env(DESIGN_ROOT)/flow/clock_summary.tcl
set block [ord::get_db_block]

# TIMING ON THE BUILT TREE
# The port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MACRO CLOCK PINS ONTO THE REGISTER TREES
# Each macro clock pin takes a buffer of its own beside it, driven from the same net as the leaf
# buffer of its own clock that stands nearest (not behind a gate, not inverted). The macro is
# then clocked with the registers around it, and its 25 fF pin slows no leaf.

set leaves [dict create]
set record [open $::env(RESULTS_DIR)/macro_clock_pins.tsv]
set hung [open $::env(REPORTS_DIR)/macro_clock_pins.txt w]
set index 0
foreach line [split [string trim [read $record]] \n] {
  lassign [split $line \t] name pin port
  if { ![dict exists $leaves $port] } { dict set leaves $port [clock::leaf_nets $port] }
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf [dict get $leaves $port] {
    lassign $leaf net parity
    set driver [$net getFirstOutput]
    if { $parity || $driver eq "NULL" } { continue }
    lassign [$driver getAvgXY] found x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best eq "" || $distance < [lindex $best 1] } { set best [list [$driver getInst] $distance] }
  }
  if { $best eq "" } { error "no leaf buffer of $port for $name/$pin" }
  set leaf_buffer [lindex $best 0]
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [clock::add_buffer [[$leaf_buffer getMaster] getName] clock_macro_$index $parent [list $iterm] \
    [clock::microns $pin_x] [clock::microns $pin_y]]
  puts $hung [format "%-40s %-5s %-9s %-16s beside %-34s %6.1f um" $name $pin $port [$buffer getName] \
    [$leaf_buffer getName] [clock::microns [lindex $best 1]]]
  incr index
}
close $record
close $hung
global_connect
detailed_placement
estimate_parasitics -placement


# BRANCH BALANCE
# The tree builder balances the tree below each gate and each tap alone, and the shallow trees
# of the taps and of the small gated regions end early. Each branch whose latest sink at SS lies
# short of the latest sink of all gets buffers in series at its root. A buffer adds 18 to 28 ps
# there, so a branch takes one buffer for each 28 ps of its gap, and one for a gap of 20 to 28 ps.
# No branch then ends more than 10 ps beyond the latest one, which sets the insertion delay.
# The macro clock pins hang on their trees before this, so their loads and arrivals count.
set delay_cell $::env(CLOCK_DELAY_CELL)
set step 28.0
set smallest 20.0
set added 0
set target ""
for { set round 0 } { $round < 8 } { incr round } {
  set branches [branch_latencies clk_core slow]
  set latest [dict map {branch values} $branches { tcl::mathfunc::max {*}$values }]
  if { $target eq "" } { set target [tcl::mathfunc::max {*}[dict values $latest]] }
  set changed 0
  dict for {branch value} $latest {
    set gap [expr { $target - $value }]
    if { $gap < $smallest } { continue }
    if { [string match clock_tap_* $branch] } {
      set root_net [$block findNet $branch]
    } else {
      set root_net [[[$block findInst $branch] findITerm GCLK] getNet]
    }
    set driver [[$root_net getFirstOutput] getInst]
    lassign [clock::location $driver] x y
    set count [expr { max(1, int($gap / $step)) }]
    for { set i 0 } { $i < $count } { incr i } {
      set loads {}
      foreach iterm [$root_net getITerms] {
        if { ![$iterm isOutputSignal] } { lappend loads $iterm }
      }
      set buffer [clock::add_buffer $delay_cell clock_delay_$added $root_net $loads [expr { $x + 1.0 }] $y]
      set root_net [[$buffer findITerm Y] getNet]
      incr added
    }
    puts [format "Branch %-22s latest %6.1f ps, %5.1f ps short of %6.1f: %d buffers" $branch $value $gap $target $count]
    set changed 1
  }
  if { !$changed } { break }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
puts "Branch balance: $added delay buffers"

# The mean arrival moved with the balance, so the port budgets are read once more.
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
clock_summary $::env(REPORTS_DIR)/clock_tree_before_repair.txt

# SETUP AND HOLD REPAIR AT BOTH CORNERS
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
clock_summary $::env(REPORTS_DIR)/clock_tree.txt
write_def $::env(RESULTS_DIR)/4_cts.def
report_worst_slack -max
report_worst_slack -min
