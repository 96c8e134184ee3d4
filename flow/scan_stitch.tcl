# SCAN STITCHING BY LOCATION
# Chains 0 to 5 take the clk_core flops (gated branches included, as the gates are open in
# shift), chain 6 the clk_tx flops and chain 7 the clk_rx flops. SDFH has only QN, so every
# stage inverts; the parity of each chain is written beside the order for the shift simulation.

source $::env(DESIGN_ROOT)/flow/scan_common.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FIRST PLACEMENT
# The pins are fixed, so the flow skips its placement without pins; the chains need one.
if { ![info exists ::env(FLOORPLAN_DEF)] } {
  global_placement -density [place_density_with_lb_addon]
}

# FLOPS BY CLOCK
set core_flops {}
set tx_flops {}
set rx_flops {}
foreach inst [$block getInsts] {
  if { ![scan::is_scan_flop [[$inst getMaster] getName]] } { continue }
  lassign [$inst getLocation] x y
  set entry [list $inst [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  switch -- [scan::clock_root [$inst findITerm CLK]] {
    clk_core { lappend core_flops $entry }
    clk_tx { lappend tx_flops $entry }
    clk_rx { lappend rx_flops $entry }
    default { error "scan flop [$inst getName] has no clock port behind its clock pin" }
  }
}

# Up the west half of a strip in bands, down the east half, so that both ends lie on the south
# edge beside the scan pins.
proc order_strip { flops } {
  set band 5.4
  set xs [lsort -real [lmap flop $flops { lindex $flop 1 }]]
  set middle [lindex $xs [expr { [llength $xs] / 2 }]]
  set west {}
  set east {}
  foreach flop $flops {
    if { [lindex $flop 1] < $middle } { lappend west $flop } else { lappend east $flop }
  }
  set order {}
  foreach {half rising} [list $west 1 $east 0] {
    set bands [dict create]
    foreach flop $half { dict lappend bands [expr { int(floor([lindex $flop 2] / $band)) }] $flop }
    set keys [lsort -integer [dict keys $bands]]
    if { !$rising } { set keys [lreverse $keys] }
    set eastward 1
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $bands $key]]
      if { !$eastward } { set row [lreverse $row] }
      lappend order {*}$row
      set eastward [expr { !$eastward }]
    }
  }
  return $order
}

# Equal shares of the clk_core flops, in strips from west to east.
set core_chains 6
set core_flops [lsort -real -index 1 $core_flops]
set share [expr { int(ceil(double([llength $core_flops]) / $core_chains)) }]
set chains {}
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  lappend chains [list clk_core [order_strip [lrange $core_flops [expr { $chain * $share }] [expr { ($chain + 1) * $share - 1 }]]]]
}
lappend chains [list clk_tx [order_strip $tx_flops]]
lappend chains [list clk_rx [order_strip $rx_flops]]
if { [llength $chains] != $::env(SCAN_CHAINS) } { error "[llength $chains] chains for $::env(SCAN_CHAINS) scan ports" }

# STITCHING
proc output_net { iterm name } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# scan_out is tied low in the RTL: its tie cell goes once the port leaves its net.
proc free_output { bterm } {
  set net [$bterm getNet]
  if { $net eq "NULL" } { return }
  $bterm disconnect
  if { [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1 } {
    set driver [lindex [$net getITerms] 0]
    if { [string match TIE* [[[$driver getInst] getMaster] getName]] } {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
  }
}

set record [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $record "chain\tposition\tinstance"
set summary [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $summary [format "%-6s %-9s %7s %7s" chain clock length parity]

set index 0
foreach entry $chains {
  lassign $entry clock flops
  if { ![llength $flops] } { error "scan chain $index on $clock has no flop" }
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" } { error "scan ports of chain $index are missing" }

  set previous [$scan_in getNet]
  if { $previous eq "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  set position 0
  foreach flop $flops {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    if { [$si getNet] ne "NULL" } { $si disconnect }
    $si connect $previous
    set previous [output_net [$inst findITerm QN] "scan_chain_${index}_$position"]
    puts $record "$index\t$position\t[$inst getName]"
    incr position
  }
  free_output $scan_out
  $scan_out connect $previous

  puts $summary [format "%-6d %-9s %7d %7d" $index $clock [llength $flops] [expr { [llength $flops] % 2 }]]
  incr index
}
close $record
close $summary

# Every SDFH must now have SI and SE driven.
foreach inst [$block getInsts] {
  if { ![scan::is_scan_flop [[$inst getMaster] getName]] } { continue }
  foreach pin { SI SE } {
    if { [[$inst findITerm $pin] getNet] eq "NULL" } { error "[$inst getName]/$pin is unconnected after stitching" }
  }
}
puts "Scan stitch: [llength $chains] chains, see $::env(REPORTS_DIR)/scan_chains.txt"
