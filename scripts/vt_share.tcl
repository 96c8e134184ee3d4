# CELLS BY THRESHOLD
# Physical cells (filler, decap, taps) are not counted.
set block [ord::get_db_block]
set counts [dict create R 0 L 0 SL 0 other 0]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] } { continue }
  if { [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt] } { dict incr counts $vt } else { dict incr counts other }
  incr total
}
set slvt_share [expr { 100.0 * [dict get $counts SL] / $total }]
set report [format "Thresholds: RVT %d, LVT %d, SLVT %d (%.2f%%), other %d, of %d cells" \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] $slvt_share [dict get $counts other] $total]
puts $report
if { [info exists ::env(REPORTS_DIR)] } {
  set out [open $::env(REPORTS_DIR)/vt_share.txt w]
  puts $out $report
  close $out
}
# The specification allows at most 32% of cells in SLVT.
if { $slvt_share > 32.0 } { error "SLVT share [format %.2f $slvt_share]% is over the limit of 32%" }
