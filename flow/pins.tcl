# PINS OF RELEASE 1.2
# The chip takes this block in the place of release 1.2, so every signal pin goes back to its 1.2
# position, layer and size, as recorded in flow/floorplan_1_2.txt. Those positions came from the
# pin placer of releases 1.0 to 1.2 (TX on the west, RX on the east, the message port and
# clk_core on the north, scan on the south), which places anew whenever the netlist changes.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reference [open $::env(DESIGN_ROOT)/flow/floorplan_1_2.txt]
set placed 0
while { [gets $reference line] >= 0 } {
  if { ![regexp {^pin (\S+) (M\d) (-?\d+) (-?\d+) (-?\d+) (-?\d+) at (-?\d+) (-?\d+) N$} $line -> name layer x0 y0 x1 y1 x y] } {
    continue
  }
  if { [$block findBTerm $name] eq "NULL" } { error "pin $name of release 1.2 is no port of this netlist" }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -pin_size [list [expr { double($x1 - $x0) / $dbu }] [expr { double($y1 - $y0) / $dbu }]]
  incr placed
}
close $reference

set signals 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni { POWER GROUND } } { incr signals }
}
if { $placed != $signals } { error "$placed pins placed from release 1.2, but the netlist has $signals signal ports" }

# Fixed pins are left alone by the later pin step of the flow.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] { $bpin setPlacementStatus FIRM }
}
