lassign $argv folder netlist libraries

set in [open $netlist]
set text [read $in]
close $in

# NETLIST WITHOUT SCAN OUTPUTS
# The reference has no scan outputs (removed before they are stitched), so the copy loses them
# too: the port leaves the module header and its declaration becomes a wire.
regsub {,\s*scan_out\s*\)\s*;} $text ");" text
regsub {\(\s*scan_out\s*,} $text "(" text
regsub {,\s*scan_out\s*,} $text "," text
if { ![regsub {output\s+\[7:0\]\s+scan_out\s*;} $text {wire [7:0] scan_out;} text] } {
  error "no scan_out declaration in $netlist"
}
set out [open $folder/in/netlist.v w]
puts -nonewline $out $text
close $out

# JOB
# An x that the reference holds (reads past the end of an array, undriven bits) may take any
# value in the netlist, so the job then treats it as a don't-care.
set golden_x free
set in [open $folder/in/ref.found]
foreach line [split [read $in] \n] {
  if { [lindex $line 0] in { x undriven full_case parallel_case } } { set golden_x dont_care }
}
close $in

set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'im2c'"
puts $job "verilog_design2_top: 'im2c'"
puts $job "liberty_files: \[[join [lmap file $libraries { format '%s' $file }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \[clk_core, clk_tx, clk_rx\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $::env(EQUIV_THREADS)"
puts $job "budget_wall_s: 1800"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
