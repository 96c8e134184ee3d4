# TIMING ECO ON THE ROUTED DATABASE
# The routed design is extracted and timed at both corners. Slew and setup misses and hold
# below its margin are repaired in place, and only the nets of the cells that moved, changed or
# came in are routed again. With nothing to mend, the database passes unchanged.

# The extracted parasitics are written and read back for each corner, since an extraction in a
# session of two corners annotates only one of them.
proc extract_both_corners { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
}

set report [open $::env(REPORTS_DIR)/eco.txt w]
extract_both_corners $::env(RESULTS_DIR)/5_eco_before.spef
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set slew_before [sta::max_slew_violation_count]
puts $report [format "before: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d slew misses" $setup_before [total_negative_slack -max] $hold_before $slew_before]

# CELLS BEFORE THE REPAIR
set block [ord::get_db_block]
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# The hook runs before the filler cells go in, so the rows still have room. Only the kind of
# check that fails is repaired, so that a hold repair does not resize the paths that meet setup.
global_route -start_incremental

# Sign-off's own extraction put a few scan_en pins 5 ps over the 320 ps slew limit where this
# extraction had them just under it, so the routed slews are always repaired to a 30% margin.
# Both modes hold scan_en constant, and the timer gives a constant net no slew, so the scan
# enable tree is repaired with scan_en free; at 1 GHz it had kept rebuffers over 300 ps.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30 -cap_margin 30
set_case_analysis 0 [get_ports scan_en]

# SCAN ENABLE DRIVERS
# Repair left an INVx1 driving ten scan enable pins at 325 ps of slew in sign-off's extraction,
# so every single-strength driver of scan enable pins is upsized to its x2 twin.
foreach net [$block getNets] {
  set feeds_se 0
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [[$iterm getMTerm] getName] eq "SE" } {
      set feeds_se 1
    }
  }
  if { !$feeds_se || $driver eq "" } { continue }
  set master [[$driver getMaster] getName]
  if { [regexp {^(INV|BUF)x1_(ASAP7_75t_[A-Z]+)$} $master -> kind flavour] } {
    replace_cell [$driver getName] ${kind}x2_$flavour
  }
}

# Hold is mended up to its own margin here, because the extracted wires take about 6 ps from
# the margin that the repair after the tree left on estimated ones, and a top that times four
# instances flat reads a few ps less again.
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_SLACK_MARGIN)
set kinds {}
if { $setup_before < 0 } { lappend kinds -setup }
if { $hold_before < $::env(ECO_HOLD_SLACK_MARGIN) } { lappend kinds -hold }
if { [llength $kinds] > 0 } {
  repair_timing_helper {*}$kinds
}
detailed_placement

# REROUTE OF THE TOUCHED NETS
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } { dict set touched [$net getName] $net }
  }
}
if { [dict size $touched] == 0 } {
  puts $report "no edit: every path meets setup and hold, and every pin its slew limit with margin"
  close $report
  puts [exec cat $::env(REPORTS_DIR)/eco.txt]
  return
}
foreach net [dict values $touched] {
  if { [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
}
puts $report "edited: [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 0
global_connect

# TIMING AFTER
extract_both_corners $::env(RESULTS_DIR)/5_eco_after.spef
puts $report [format "after: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d slew misses" [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [sta::max_slew_violation_count]]
close $report
puts [exec cat $::env(REPORTS_DIR)/eco.txt]
