# CELLS, TAPS AND MACROS OVER THE CORE
# Filler and decap cells are left out, since they only take what the rest leaves free.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / ($dbu * $dbu) }]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^(FILLER|DECAP)} [$master getName]] } { continue }
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } { set macro_area [expr { $macro_area + $area }] } else { set cell_area [expr { $cell_area + $area }] }
}
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
puts [format "Utilization: %.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" $utilization $cell_area $macro_area $core_area]
if { [info exists ::env(REPORTS_DIR)] } {
  set out [open $::env(REPORTS_DIR)/utilization.txt w]
  puts $out [format "utilization_pct %.2f\ncell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_area_um2 %.1f" $utilization $cell_area $macro_area $core_area]
  close $out
}
