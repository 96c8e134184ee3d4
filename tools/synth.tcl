# SETTINGS FROM THE MAKE INCLUDE
proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "synthesis needs $name"
  }
  return [string trim $::env($name)]
}

set results [setting SYNTH_RESULTS]
file mkdir $results

set_thread_count [setting SYNTH_THREADS]

# LIBRARIES
# The standard cells come first because the first library sets the units (ps, fF); the macros follow.
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_CELL_LIBS] {*}[setting SYNTH_MACRO_LIBS]
read_lef {*}[setting SYNTH_LEFS]
flow_source [setting SYNTH_SETRC]
set_tie_cells -per_port -high [setting SYNTH_TIEHI] -low [setting SYNTH_TIELO]

# DESIGN
read_rtl -top [setting SYNTH_TOP] -parameter COLUMNS=[setting SYNTH_COLUMNS] -ignore_assertions {*}[setting SYNTH_SOURCES]

# Every register stays under its RTL name and polarity, so that sign-off's register pairing and
# the scan swap see the flops that the RTL declares.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names
set_clock_gating -off

# Units are kept as modules only to name their cells; optimisation still crosses the borders.
set_keep_hierarchy -all -across

read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# Synchronizer instances, for the scan scripts that must leave their flops alone
set out [open $results/synchronizers.txt w]
foreach cell [get_cells -hierarchical -filter "ref_name =~ im2c_sync* || ref_name == im2c_reset_sync"] {
  puts $out [string map {/ .} [get_full_name $cell]]
}
close $out

# The regional gates are instantiated and must survive even where an enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -effort [setting SYNTH_EFFORT] -stages $results/stages

# RESULTS
write_netlist -flat -paths $results/im2c.v
write_hints $results/hints
write_register_record -flat $results/registers.tsv
report_results > $results/results.txt
report_estimate > $results/estimate.txt
report_cell_usage -flat > $results/cells.txt
report_checks -path_count 20 > $results/paths.txt
