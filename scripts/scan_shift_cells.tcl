yosys -import

foreach name { CELLS_OUT CELLS_LIBS } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } { error "$name is not set" }
}
set out $::env(CELLS_OUT)
set libs $::env(CELLS_LIBS)

# CELL MODELS
# Flops built from their Liberty functions update on a nonblocking assignment, so a zero-delay
# clock tree of buffers cannot race the data.
set gates {}
foreach lib $libs {
  if { ![file isfile $lib] } { error "$lib does not exist" }
  read_liberty -ignore_miss_func $lib
  set in [open $lib rb]
  set text [read $in]
  close $in
  if { [string match *.gz $lib] } { set text [zlib gunzip $text] }
  lappend gates {*}[regexp -all -inline {cell\s*\(\s*"?(ICG\w+)} $text]
}
write_verilog -noattr $out

# CLOCK GATES
# The Liberty describes them by a state table, which gives no model. The layout resizes
# the gates, so every size and threshold gets the latch that is open while CLK is low.
set models [open $out a]
foreach {match gate} $gates {
  puts $models "module $gate (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open_q;
  always @(CLK or ENA or SE) if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule"
}
close $models

# PHYSICAL CELLS
set physical [open $out a]
foreach vt { R L SL } {
  foreach name { TAPCELL FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10 } {
    puts $physical "module ${name}_ASAP7_75t_$vt;\nendmodule"
  }
}
close $physical
