proc cannot_run { why } {
  puts "FAIL block timing: cannot run: $why"
  exit 1
}

# INPUTS
foreach name { VIEWS_DIR CHECK_LEFS CHECK_LIBS CHECK_CORNER CHECK_OUT } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } { cannot_run "$name is not set" }
}
set views $::env(VIEWS_DIR)
set corner $::env(CHECK_CORNER)
foreach path [list {*}$::env(CHECK_LEFS) {*}$::env(CHECK_LIBS) $views/im2c.v $views/im2c.spef $views/im2c_func.sdc] {
  if { ![file isfile $path] || [file size $path] == 0 } { cannot_run "$path is missing or empty" }
}

# NETLIST, PARASITICS AND CONSTRAINTS OF THE VIEW FOLDER
if { [catch {
  foreach lef $::env(CHECK_LEFS) { read_lef $lef }
  foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
  read_verilog $views/im2c.v
  link_design im2c
} error] } {
  cannot_run "netlist view: $error"
}
if { [catch { read_spef $views/im2c.spef } error] } { cannot_run "SPEF view: $error" }

# Only drivers without loads, such as unused adder carries, may lack parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set loaded {}
foreach line [split $annotation \n] {
  if { [regexp {^Found \d+ } $line] || [string trim $line] eq "" } { continue }
  if { ![regexp {^ (\S+)$} $line -> driver] } { cannot_run "unparsed annotation line: $line" }
  incr unannotated
  set pin [get_pins -quiet $driver]
  if { $pin eq "" } { cannot_run "unannotated driver $driver is no pin" }
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" || $net eq "NULL" } { continue }
  if { [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] } { lappend loaded $driver }
}
if { [llength $loaded] } {
  puts "FAIL block $corner: [llength $loaded] drivers with loads have no parasitics in the SPEF view ([lindex $loaded 0])"
  exit 1
}
puts "MATCH block $corner: the SPEF view annotates every driver with loads ($unannotated unused outputs without)"
if { [catch { read_sdc $views/im2c_func.sdc } error] } { cannot_run "func SDC view: $error" }
puts "MATCH block $corner: netlist, SPEF and func SDC views read together, [llength [get_cells *]] instances"

# MESSAGE PORT
# Output arrivals count from the clk_core edge at the port, as the model's arcs do. Input slacks
# are taken with a plain 0 ps input delay, because the view's delays refer to an inner clock pin
# that the model does not have.
proc arrival { port } {
  sta::redirect_string_begin
  set failed [catch { report_arrival -digits 3 [get_ports $port] } error]
  set text [sta::redirect_string_end]
  if { $failed } { cannot_run "arrival at $port: $error" }
  if { ![regexp {\(clk_core \^\) r ([-0-9.e]+):([-0-9.e]+) f ([-0-9.e]+):([-0-9.e]+)} $text -> rise_early rise_late fall_early fall_late] } {
    cannot_run "no arrival from clk_core at $port"
  }
  return [list [expr { min($rise_early, $fall_early) }] [expr { max($rise_late, $fall_late) }]]
}

set out [open $::env(CHECK_OUT) w]
puts $out "corner $corner"
puts $out "unannotated $unannotated"
foreach port [get_ports msg_*] {
  set name [get_full_name $port]
  if { [get_property $port direction] eq "output" } {
    puts $out [list output $name {*}[arrival $name]]
  }
}
set inputs [get_ports -filter "direction == input" msg_*]
set_input_delay 0 -clock clk_core $inputs
foreach port $inputs {
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  puts $out [list input [get_full_name $port] $setup $hold]
}
close $out

# The shift constraints must read on the same netlist too.
if { [catch { read_sdc $views/im2c_shift.sdc } error] } { cannot_run "shift SDC view: $error" }
puts "MATCH block $corner: shift SDC view read, clk_core period [format %g [get_property [get_clocks clk_core] period]] ps"
puts "block $corner: figures in $::env(CHECK_OUT)"
