# SCAN FLOP SWAP
# Every flop but the synchronizer stages becomes its SDFH twin, with SE on scan_en; SI is joined
# when the chains are stitched after the first placement.

source $::env(DESIGN_ROOT)/flow/scan_common.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set synchronizers [scan::synchronizer_paths]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set twin [scan::twin_name [[$inst getMaster] getName]]
  if { $twin eq "" } { continue }
  if { [scan::in_synchronizer [$inst getName] $synchronizers] } {
    incr kept
    continue
  }
  # The twin has two pins more, so the flop is built anew under its own name.
  set name [$inst getName]
  set nets {}
  foreach pin { D CLK QN } { lappend nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $nets {
    if { $net ne "NULL" } { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_en
  incr swapped
}

set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL|DLL)} $master] && ![scan::in_synchronizer [$inst getName] $synchronizers] } {
    lappend plain "[$inst getName] ($master)"
  }
}
if { [llength $plain] } {
  error "flops without a scan twin outside the synchronizers: [lrange $plain 0 9]"
}
puts "Scan swap: $swapped flops to SDFH, $kept synchronizer flops kept"
