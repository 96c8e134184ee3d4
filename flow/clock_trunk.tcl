# CLOCK TRUNK
# clk_core runs from a root buffer at its north pin through one level of repeaters to the five
# regional gates and to the taps of the ungated sinks. These cells are placed here and kept;
# the tree builder works only below the gates and the taps.

source $::env(DESIGN_ROOT)/flow/clock_common.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die xMax]) / $dbu }]
set die_height [expr { double([$die yMax]) / $dbu }]
set trunk_cell $::env(CLOCK_TRUNK_CELL)
set tap_cell $::env(CLOCK_TAP_CELL)

# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own, clocked well before the registers beside
# them. Their clock pins leave the clock nets here and are hung on the register trees after the
# tree is built.
set record [open $::env(RESULTS_DIR)/macro_clock_pins.tsv w]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getName] ni { clk_core clk_tx clk_rx } } { continue }
    puts $record "[$inst getName]\t[[$iterm getMTerm] getName]\t[$net getName]"
    $iterm disconnect
  }
}
close $record

# REGIONAL GATES AT THEIR CENTROIDS
# Each gate goes to the centroid of the registers that it clocks, and its enable register (with
# the inverter between them, if any) goes beside it, since the enable must reach the gate well
# before the leaves see the edge.
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } { lappend gates $inst }
}
if { [llength $gates] != 5 } { error "expected five regional gates, found [llength $gates]" }

# The wrapper's ICGx1 would drive the whole first level of its tree, so each gate takes the
# stronger cell of the same function.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
foreach gate $gates {
  $gate swapMaster $gate_master
  lassign [clock::centroid [[[$gate findITerm GCLK] getNet] getITerms]] x y
  clock::place_at $gate $x $y
  set offset 1.0
  foreach cell [clock::enable_cells $gate] {
    clock::place_at $cell [expr { $x + $offset }] $y
    set offset [expr { $offset + 1.0 }]
  }
  puts [format "Gate %-22s at %6.1f %6.1f" [$gate getName] $x $y]
}

# ROOT BUFFER
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [expr { double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu }]
set port_net [$block findNet clk_core]
set root [clock::add_buffer $trunk_cell clock_trunk_root $port_net [$port_net getITerms] $root_x [expr { $die_height - 4.0 }]]
set trunk_net [[$root findITerm Y] getNet]

# TAPS OF THE UNGATED SINKS
# The ungated registers are split into thirds of the die width, west, centre and east, and each
# third gets a tap buffer at the centroid of its registers. A tap stands one cell deep, like a
# gate, so that the trees below both start at the same depth.
proc third_of { x } {
  upvar die_width die_width
  if { $x < $die_width / 3 } { return west }
  if { $x < 2 * $die_width / 3 } { return centre }
  return east
}

set gate_pins [lmap gate $gates { $gate findITerm CLK }]
set thirds [dict create west {} centre {} east {}]
foreach iterm [$trunk_net getITerms] {
  if { [$iterm getInst] eq $root || $iterm in $gate_pins } { continue }
  lassign [clock::location [$iterm getInst]] x y
  dict lappend thirds [third_of $x] $iterm
}

set loads [dict create west {} centre {} east {}]
dict for {third pins} $thirds {
  if { ![llength $pins] } { continue }
  lassign [clock::centroid $pins] x y
  set tap [clock::add_buffer $tap_cell clock_tap_$third $trunk_net $pins $x $y]
  dict lappend loads $third [$tap findITerm A]
  puts [format "Tap %-7s %5d registers at %6.1f %6.1f" $third [llength $pins] $x $y]
}

foreach gate $gates {
  lassign [clock::location $gate] x y
  dict lappend loads [third_of $x] [$gate findITerm CLK]
}

# REPEATERS
# One repeater a third, at the centroid of the gates and taps that it drives.
set trunk_nets [list clk_core [$trunk_net getName]]
set trunk_cells [list $root]
dict for {third pins} $loads {
  if { ![llength $pins] } { continue }
  lassign [clock::centroid $pins] x y
  set repeater [clock::add_buffer $trunk_cell clock_trunk_$third $trunk_net $pins $x $y]
  lappend trunk_cells $repeater
  lappend trunk_nets [[[$repeater findITerm Y] getNet] getName]
  puts [format "Repeater %-7s %d loads at %6.1f %6.1f" $third [llength $pins] $x $y]
}
global_connect

# LEGAL PLACES
detailed_placement
foreach cell [concat $trunk_cells $gates] { $cell setPlacementStatus FIRM }

# TRUNK WIRING
# Double width and spacing on the upper layers; the ways into the pins keep the layers' own rule.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
  [$block findNet $name] setSigType CLOCK
}
set_dont_touch [get_nets $trunk_nets]
set_dont_touch [get_cells [lmap cell $trunk_cells { $cell getName }]]

# TREES BELOW THE GATES AND TAPS
set tree_nets {}
foreach gate $gates { lappend tree_nets [[[$gate findITerm GCLK] getNet] getName] }
foreach net [$block getNets] {
  if { [string match clock_tap_* [$net getName]] } { lappend tree_nets [$net getName] }
}
lappend tree_nets clk_tx clk_rx
set ::env(CTS_ARGS) [concat [list -clk_nets $tree_nets] $::env(CLOCK_TREE_OPTIONS)]
puts "Clock trees on: $tree_nets"
