# OUTLINE FROM THE SYNTHESIZED AREA
# A fixed outline (FLOORPLAN_DIE_SIZE, width and height in um) wins once it is frozen; until then
# the core is sized from the netlist, with every flop that the scan swap will replace counted at
# the size of its SDFH twin.

source $::env(DESIGN_ROOT)/flow/scan_common.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set synchronizers [scan::synchronizer_paths]

set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  set twin [scan::twin_name [$master getName]]
  if { $twin eq "" || [scan::in_synchronizer [$inst getName] $synchronizers] } { continue }
  set twin_master [$db findMaster $twin]
  set grown [expr { double([$twin_master getWidth] - [$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  set scan_area [expr { $scan_area + $grown }]
  incr flop_count
}

set utilization [expr { $::env(FLOORPLAN_UTILIZATION) / 100.0 }]
set core_area [expr { ($cell_area + $scan_area + $macro_area) / $utilization }]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } { break }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set margin $::env(FLOORPLAN_MARGIN)

if { [info exists ::env(FLOORPLAN_DIE_SIZE)] && $::env(FLOORPLAN_DIE_SIZE) ne "" } {
  lassign $::env(FLOORPLAN_DIE_SIZE) die_width die_height
  set core_width [expr { $die_width - 2 * $margin }]
  set core_height [expr { $die_height - 2 * $margin }]
} else {
  set aspect $::env(FLOORPLAN_ASPECT)
  set core_height [expr { ceil(sqrt($core_area / $aspect) / $row_height) * $row_height }]
  set core_width [expr { ceil($core_area / $core_height / $site_width) * $site_width }]
  set die_width [expr { $core_width + 2 * $margin }]
  set die_height [expr { $core_height + 2 * $margin }]
}

puts [format "Outline: cells %.1f um2, scan growth %.1f um2 on %d flops, macros %.1f um2" \
  $cell_area $scan_area $flop_count $macro_area]
puts [format "Outline: core %.3f x %.3f um (%.1f um2, aspect %.3f), die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height [expr { $core_width * $core_height }] [expr { $core_width / $core_height }] \
  $die_width $die_height [expr { 100.0 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height) }]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
