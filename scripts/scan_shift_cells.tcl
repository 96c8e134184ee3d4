yosys -import

foreach name { CELLS_OUT CELLS_LIBS } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } { error "$name is not set" }
}
set out $::env(CELLS_OUT)
set libs $::env(CELLS_LIBS)

# CELL MODELS
# Flops built from their Liberty functions update on a nonblocking assignment, so a zero-delay
# clock tree of buffers cannot race the data. The clock gate has no function there and comes
# from the project's own model.
foreach lib $libs {
  if { ![file isfile $lib] } { error "$lib does not exist" }
  read_liberty -ignore_miss_func $lib
}
write_verilog -noattr $out

# PHYSICAL CELLS
set physical [open $out a]
foreach vt { R L SL } {
  foreach name { TAPCELL FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10 } {
    puts $physical "module ${name}_ASAP7_75t_$vt;\nendmodule"
  }
}
close $physical
