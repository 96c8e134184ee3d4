# INPUTS
proc power_fail { text } {
  puts "ECO POWER FAIL: $text"
  exit 1
}

foreach name { POWER_DEF POWER_SPEF POWER_SDC POWER_LEFS POWER_LIBS POWER_VCD POWER_SCOPE POWER_OUT } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    power_fail "$name is not set"
  }
}
foreach file [concat $::env(POWER_DEF) $::env(POWER_SPEF) $::env(POWER_SDC) $::env(POWER_LEFS) \
                $::env(POWER_LIBS) $::env(POWER_VCD)] {
  if { ![file isfile $file] || [file size $file] == 0 } { power_fail "missing or empty file $file" }
}

# LAYOUT AT SS
foreach lef $::env(POWER_LEFS) { read_lef $lef }
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_def $::env(POWER_DEF)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# A driver without parasitics must have no load, so that no wire of the layout is left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set parasitics [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $parasitics -> unannotated_drivers]
     || ![regexp {Found (\d+) partially unannotated drivers} $parasitics -> partial_drivers] } {
  power_fail "no parasitic annotation summary"
}
if { $partial_drivers > 0 } { power_fail "$partial_drivers drivers are partly annotated" }
set loaded_drivers {}
foreach line [split $parasitics \n] {
  if { ![regexp {^\s+(\S+)$} $line -> name] } { continue }
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 0 } { set pin [get_ports -quiet $name] }
  if { [llength $pin] == 0 } { power_fail "unannotated driver $name not found" }
  set net [get_nets -quiet -of_objects $pin]
  if { [llength $net] == 1 && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
    lappend loaded_drivers $name
  }
}
if { [llength $loaded_drivers] > 0 } {
  power_fail "[llength $loaded_drivers] drivers with loads have no parasitics: [lrange $loaded_drivers 0 4]"
}
puts "parasitics: $unannotated_drivers drivers without parasitics, none of them with a load"

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
set annotated 0
set unannotated -1
foreach line [split $annotation \n] {
  if { [regexp {^\s*vcd\s+(\d+)} $line -> count] } { set annotated $count }
  if { [regexp {^\s*unannotated\s+(\d+)} $line -> count] } { set unannotated $count }
}
if { $annotated == 0 } { power_fail "the activity file annotated no pin under scope $::env(POWER_SCOPE)" }
if { $unannotated < 0 } { power_fail "no unannotated count in the activity summary" }

# Every pin must take its activity from the file. Unannotated pins are counted by pin name.
if { $unannotated > 0 } {
  sta::redirect_string_begin
  report_activity_annotation -report_unannotated
  set unannotated_report [sta::redirect_string_end]
  set pin_names {}
  foreach line [split $unannotated_report \n] {
    if { [regexp {^\s+\S+/([^/\s]+)$} $line -> pin_name] } {
      dict incr pin_names [regsub {\[\d+\]$} $pin_name {[]}]
    } elseif { [regexp {^\s+([^/\s]+)$} $line -> port_name] } {
      dict incr pin_names port
    }
  }
  set pin_names [lsort -stride 2 -index 1 -integer -decreasing $pin_names]
  power_fail "$unannotated pins have no activity from the file, by name: [lrange $pin_names 0 19]"
}

# GATED TREE OF THE CAPTURE REGION
# Buffers and inverters below the gate belong to the tree, every other cell that it reaches is
# a sink. The tree is taken from each layout, so cells that the ECO moved are found in both.
set gate [$block findInst u_cg_capture.u_icg]
if { $gate eq "NULL" } { power_fail "no capture gate u_cg_capture.u_icg" }
set tree [list $gate]
set sinks {}
set clock_pins {}
set nets [list [[$gate findITerm GCLK] getNet]]
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    if { [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] } {
      lappend tree $inst
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } { lappend nets [$output getNet] }
      }
    } else {
      lappend sinks $inst
      lappend clock_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set macro_sinks {}
set cell_sinks {}
foreach inst $sinks {
  if { [[$inst getMaster] isBlock] } { lappend macro_sinks $inst } else { lappend cell_sinks $inst }
}
puts "gated tree: [llength $tree] cells (gate and buffers), [llength $cell_sinks] cell sinks, [llength $macro_sinks] macro sinks"

# Below the gate every pin takes its activity from the file. Above it the timer gives clock pins
# the SDC clock's rate, which the testbench clocks match.
proc pin_activity { pin name } {
  if { [llength $pin] == 0 } { power_fail "no pin $name" }
  set activity [get_property $pin activity]
  if { [llength $activity] != 3 || ![string is double -strict [lindex $activity 0]] } {
    power_fail "no activity on $name ($activity)"
  }
  return $activity
}

set tree_pins [list u_cg_capture.u_icg/ENA u_cg_capture.u_icg/GCLK]
foreach inst [lrange $tree 1 end] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal]) } {
      lappend tree_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set not_from_file {}
foreach name [concat $tree_pins $clock_pins] {
  set activity [pin_activity [get_pins -quiet $name] $name]
  if { [lindex $activity 2] ne "vcd" } { lappend not_from_file "$name [lindex $activity 2]" }
}
if { [llength $not_from_file] > 0 } {
  power_fail "[llength $not_from_file] pins of the gated tree take no activity from the file: [lrange $not_from_file 0 4]"
}

set core_mhz [expr { [lindex [pin_activity [get_ports clk_core] clk_core] 0] / 2e6 }]
set gate_in_mhz [expr { [lindex [pin_activity [get_pins u_cg_capture.u_icg/CLK] gate/CLK] 0] / 2e6 }]
set gate_out [pin_activity [get_pins u_cg_capture.u_icg/GCLK] gate/GCLK]
set gate_out_mhz [expr { [lindex $gate_out 0] / 2e6 }]
puts [format "clk_core %.3f MHz, capture gate CLK %.3f MHz, GCLK %.3f MHz (duty %.3f)" \
  $core_mhz $gate_in_mhz $gate_out_mhz [lindex $gate_out 1]]
if { $core_mhz <= 0 || $gate_in_mhz <= 0 } { power_fail "clk_core or the capture gate's CLK does not toggle" }

# POWER
sta::redirect_string_begin
report_power -digits 4
set report [sta::redirect_string_end]
puts $report
set groups { Sequential Combinational Clock Macro Pad Total }
foreach group $groups {
  if { ![regexp "\n$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total] } {
    power_fail "no $group line in the power report"
  }
  set design($group) [list $internal $switching $leakage $total]
}

proc power_sum { insts } {
  set sums {0 0 0 0}
  foreach inst $insts {
    set power [sta::instance_power [get_cells [$inst getName]] $::scene]
    if { [llength $power] != 4 } { power_fail "no power for [$inst getName]" }
    set sums [lmap sum $sums value $power { expr { $sum + $value } }]
  }
  return $sums
}
set tree_power [power_sum $tree]
set sink_power [power_sum $cell_sinks]
set macro_sink_power [power_sum $macro_sinks]

# A zero figure means that the activity or the parasitics did not reach the power analysis.
set design_total [lindex [sta::design_power $scene] 3]
if { abs([lindex $design(Total) 3] - $design_total) > 1e-3 * $design_total } {
  power_fail "report total [lindex $design(Total) 3] differs from $design_total"
}
foreach group { Total Clock } {
  if { [lindex $design($group) 0] <= 0 || [lindex $design($group) 1] <= 0 } { power_fail "zero $group power" }
}
if { [lindex $tree_power 3] <= 0 || [lindex $sink_power 3] <= 0 } { power_fail "zero power of the gated tree" }

# RESULT
set out [open $::env(POWER_OUT) w]
puts $out "figure,internal_w,switching_w,leakage_w,total_w"
foreach group $groups {
  puts $out [join [concat [string tolower $group] $design($group)] ,]
}
puts $out [join [concat gated_tree $tree_power] ,]
puts $out [join [concat gated_flops $sink_power] ,]
puts $out [join [concat gated_macros $macro_sink_power] ,]
puts $out "gated_tree_cells,[llength $tree],,,"
puts $out "gated_flops_count,[llength $cell_sinks],,,"
puts $out "gated_macros_count,[llength $macro_sinks],,,"
puts $out "clk_core_mhz,$core_mhz,,,"
puts $out "gate_clk_mhz,$gate_in_mhz,,,"
puts $out "gate_gclk_mhz,$gate_out_mhz,,,"
puts $out "pins_from_file,$annotated,,,"
puts $out "pins_unannotated,$unannotated,,,"
close $out
puts [exec cat $::env(POWER_OUT)]
puts "ECO POWER DONE"
