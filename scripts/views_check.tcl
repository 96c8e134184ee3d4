namespace eval views_check {
  variable fails 0
  variable tolerance_ps 5.0    ;# model against block timing
  variable tolerance_share 0.03

  proc match { what } { puts "MATCH $what" }
  proc fail { what } {
    variable fails
    incr fails
    puts "FAIL $what"
  }
  proc cannot_run { why } {
    puts "FAIL cannot run: $why"
    exit 1
  }
  proc close_enough { model block } {
    variable tolerance_ps
    variable tolerance_share
    expr { abs($model - $block) <= max($tolerance_ps, $tolerance_share * abs($block)) }
  }

  # A model value outside the tolerance is let through only on the safe side and by at most
  # max_pessimism_ps, and it is listed. sign is +1 where a larger value is the pessimistic one.
  variable max_pessimism_ps 20.0
  variable pessimistic {}
  proc judge { name what model block sign } {
    variable max_pessimism_ps
    variable pessimistic
    if { [close_enough $model $block] } { return 1 }
    set excess [expr { $sign * ($model - $block) }]
    set text [format "%s %s: model %.1f ps, block %.1f ps" $name $what $model $block]
    if { $excess > 0 && $excess <= $max_pessimism_ps } {
      lappend pessimistic [format "%s, pessimistic by %.1f ps" $text $excess]
      return 1
    }
    fail [format "%s, %s by %.1f ps" $text [expr { $excess > 0 ? "pessimistic" : "optimistic" }] [expr { abs($excess) }]]
    return 0
  }
  proc um { value } { format %.3f $value }
}

# INPUTS
foreach name { VIEWS_DIR CHECK_CORNER CHECK_LEFS CHECK_CELL_LIBS CHECK_RTL CHECK_PINS CHECK_DEF CHECK_BLOCK CHECK_WORK } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } { views_check::cannot_run "$name is not set" }
}
set views $::env(VIEWS_DIR)
set corner $::env(CHECK_CORNER)
set lef $views/im2c.lef
set liberty $views/im2c_$corner.lib
foreach path [list {*}$::env(CHECK_LEFS) {*}$::env(CHECK_CELL_LIBS) $::env(CHECK_RTL) $::env(CHECK_PINS) \
  $::env(CHECK_DEF) $::env(CHECK_BLOCK) $lef $liberty] {
  if { ![file isfile $path] || [file size $path] == 0 } { views_check::cannot_run "$path is missing or empty" }
}
file mkdir $::env(CHECK_WORK)

# RTL PORTS
set rtl [open $::env(CHECK_RTL)]
set text [read $rtl]
close $rtl
set rtl_ports [dict create]
set in_header 0
foreach line [split $text \n] {
  set line [string trim $line]
  if { [regexp {^module\s+im2c\M} $line] } { set in_header 1; continue }
  if { !$in_header || $line eq "" } { continue }
  if { $line eq ");" } { break }
  if { ![regexp {^(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+),?$} $line -> direction range msb lsb name] } {
    views_check::cannot_run "unparsed RTL port line: $line"
  }
  if { $range eq "" } {
    dict set rtl_ports $name $direction
  } else {
    for { set bit $lsb } { $bit <= $msb } { incr bit } { dict set rtl_ports "$name\[$bit\]" $direction }
  }
}
if { ![dict size $rtl_ports] } { views_check::cannot_run "no port list of module im2c in $::env(CHECK_RTL)" }
puts "RTL top im2c: [dict size $rtl_ports] port bits"

# DIE OF THE FINAL LAYOUT AND ITS PINS
set def [open $::env(CHECK_DEF)]
set die ""
set def_units ""
set def_pins [dict create]
set pin ""
set in_pins 0
while { [gets $def line] >= 0 } {
  if { [regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units] } { continue }
  if { [regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1] } {
    set die [list $x0 $y0 $x1 $y1]
    continue
  }
  if { [regexp {^PINS \d+} $line] } { set in_pins 1; continue }
  if { !$in_pins } { continue }
  if { [regexp {^END PINS} $line] } { break }
  if { [regexp {^\s*- (\S+) \+ NET} $line -> pin] } { continue }
  if { [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1] } {
    dict lappend def_pins $pin [list $layer $x0 $y0 $x1 $y1]
    continue
  }
  if { [regexp {\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orientation] } {
    if { $orientation ne "N" } { views_check::cannot_run "pin $pin of the DEF has orientation $orientation" }
    set shapes {}
    foreach shape [dict get $def_pins $pin] {
      lassign $shape layer x0 y0 x1 y1
      lappend shapes [list $layer [expr { $x + $x0 }] [expr { $y + $y0 }] [expr { $x + $x1 }] [expr { $y + $y1 }]]
    }
    dict set def_pins $pin $shapes
  }
}
close $def
if { $die eq "" || $def_units eq "" || ![dict size $def_pins] } { views_check::cannot_run "no die, units or pins in $::env(CHECK_DEF)" }
lassign $die die_x0 die_y0 die_x1 die_y1
set die_width [expr { double($die_x1 - $die_x0) / $def_units }]
set die_height [expr { double($die_y1 - $die_y0) / $def_units }]

# PIN TABLE
# Every signal pin has the layer, size and place of release 1.2, as the pin table records them.
set table [open $::env(CHECK_PINS)]
set reference_pins [dict create]
while { [gets $table line] >= 0 } {
  if { ![string match "pin *" $line] } { continue }
  if { ![regexp {^pin (\S+) (M\d) (-?\d+) (-?\d+) (-?\d+) (-?\d+) at (-?\d+) (-?\d+) N$} $line -> name layer x0 y0 x1 y1 x y] } {
    views_check::cannot_run "unparsed pin line in $::env(CHECK_PINS): $line"
  }
  dict set reference_pins $name [list $layer [expr { $x + $x0 }] [expr { $y + $y0 }] [expr { $x + $x1 }] [expr { $y + $y1 }]]
}
close $table
if { [dict size $reference_pins] < 200 } { views_check::cannot_run "only [dict size $reference_pins] pins in $::env(CHECK_PINS)" }
puts "pin table: [dict size $reference_pins] signal pins of release 1.2"

proc expected_side { name } {
  upvar reference_pins reference_pins def_units def_units die_width die_width die_height die_height
  if { ![dict exists $reference_pins $name] } { return "" }
  lassign [dict get $reference_pins $name] layer x0 y0 x1 y1
  set side {}
  if { $x0 <= 0 } { lappend side left }
  if { $x1 >= round($die_width * $def_units) } { lappend side right }
  if { $y0 <= 0 } { lappend side bottom }
  if { $y1 >= round($die_height * $def_units) } { lappend side top }
  return [list $layer $side]
}

# ABSTRACT
if { [catch {
  foreach file $::env(CHECK_LEFS) { read_lef $file }
  read_lef $lef
} error] } {
  views_check::cannot_run "LEF: $error"
}
set db [ord::get_db]
set master ""
foreach library [$db getLibs] {
  set found [$library findMaster im2c]
  if { $found ne "NULL" } { set master $found }
}
if { $master eq "" } { views_check::cannot_run "$lef holds no macro im2c" }
set dbu [[$db getTech] getDbUnitsPerMicron]
set width [expr { double([$master getWidth]) / $dbu }]
set height [expr { double([$master getHeight]) / $dbu }]

if { $corner eq "slow" } {
  if { [$master getType] eq "BLOCK" } {
    views_check::match "LEF macro im2c is of class BLOCK"
  } else {
    views_check::fail "LEF macro im2c is of class [$master getType], not BLOCK"
  }
  if { abs($width - $die_width) < 0.0005 && abs($height - $die_height) < 0.0005 } {
    views_check::match "LEF size [views_check::um $width] x [views_check::um $height] um equals the die of the final DEF"
  } else {
    views_check::fail "LEF size [views_check::um $width] x [views_check::um $height] um, die [views_check::um $die_width] x [views_check::um $die_height] um"
  }

  set lef_pins [dict create]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    if { $type in { POWER GROUND } } {
      set layers [lsort -unique [lmap box [lindex [lmap mpin [$mterm getMPins] { $mpin getGeometry }] 0] { [$box getTechLayer] getName }]]
      views_check::match "LEF supply pin $name ($type) on [join $layers {, }]"
      continue
    }
    dict set lef_pins $name $mterm
  }

  # Ports and directions
  set port_misses 0
  dict for { name direction } $rtl_ports {
    if { ![dict exists $lef_pins $name] } {
      views_check::fail "RTL port $name is no pin of the LEF macro"
      incr port_misses
      continue
    }
    set io [string tolower [[dict get $lef_pins $name] getIoType]]
    if { $io ne $direction } {
      views_check::fail "LEF pin $name is $io, the RTL port is $direction"
      incr port_misses
    }
  }
  foreach name [dict keys $lef_pins] {
    if { ![dict exists $rtl_ports $name] } {
      views_check::fail "LEF pin $name is no port of the RTL"
      incr port_misses
    }
  }
  if { !$port_misses } {
    views_check::match "all [dict size $rtl_ports] RTL port bits are LEF signal pins with the same direction, and no other signal pin"
  }

  # Sides, layers and shapes
  set place_misses 0
  set sides [dict create]
  dict for { name mterm } $lef_pins {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] { lappend boxes $box }
    }
    if { [llength $boxes] != 1 } {
      views_check::fail "LEF pin $name has [llength $boxes] shapes, expected 1"
      incr place_misses
      continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set x0 [expr { double([$box xMin]) / $dbu }]
    set y0 [expr { double([$box yMin]) / $dbu }]
    set x1 [expr { double([$box xMax]) / $dbu }]
    set y1 [expr { double([$box yMax]) / $dbu }]
    set side ""
    if { $x0 <= 0.0005 } { lappend side left }
    if { $x1 >= $width - 0.0005 } { lappend side right }
    if { $y0 <= 0.0005 } { lappend side bottom }
    if { $y1 >= $height - 0.0005 } { lappend side top }
    set expected [expected_side $name]
    if { $expected eq "" } {
      views_check::fail "LEF pin $name is no pin of the pin table"
      incr place_misses
    } elseif { [list $layer $side] ne $expected } {
      views_check::fail "LEF pin $name is on $layer at the [join $side { and }] edge, the pin table puts it on [lindex $expected 0] at the [lindex $expected 1] edge"
      incr place_misses
    } else {
      dict incr sides "$side $layer"
    }
    set def_rect [list $layer [expr { round($x0 * $def_units) }] [expr { round($y0 * $def_units) }] \
      [expr { round($x1 * $def_units) }] [expr { round($y1 * $def_units) }]]
    if { $expected ne "" && $def_rect ne [dict get $reference_pins $name] } {
      views_check::fail "LEF pin $name at $def_rect (DEF units), release 1.2 has [dict get $reference_pins $name]"
      incr place_misses
    }
    if { ![dict exists $def_pins $name] || [dict get $def_pins $name] ne [list $def_rect] } {
      set seen [expr { [dict exists $def_pins $name] ? [dict get $def_pins $name] : "no pin" }]
      views_check::fail "LEF pin $name at $def_rect (DEF units), the final DEF has $seen"
      incr place_misses
    }
  }
  if { !$place_misses } {
    dict for { where count } $sides { views_check::match "$count pins on [lindex $where 1] at the [lindex $where 0] edge, as the pin table places them" }
    views_check::match "every LEF signal pin has the shape and place of its pin in the final DEF"
    set clock [dict get $lef_pins clk_core]
    set box [lindex [[lindex [$clock getMPins] 0] getGeometry] 0]
    views_check::match "clk_core at x [views_check::um [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]] um of [views_check::um $width] um, the middle of the north edge"
  }
}

# TIMING MODEL
if { [catch {
  foreach file $::env(CHECK_CELL_LIBS) { read_liberty $file }
  read_liberty $liberty
} error] } {
  views_check::cannot_run "Liberty: $error"
}
set library [sta::find_liberty im2c_$corner]
if { $library eq "NULL" || $library eq "" } { views_check::cannot_run "$liberty defines no library im2c_$corner" }
set cell [$library find_liberty_cell im2c]
if { $cell eq "NULL" || $cell eq "" } { views_check::cannot_run "library im2c_$corner has no cell im2c" }

set port_misses 0
dict for { name direction } $rtl_ports {
  set lib_pin [get_lib_pins -quiet im2c_$corner/im2c/$name]
  if { $lib_pin eq "" } {
    views_check::fail "RTL port $name is no pin of the Liberty cell im2c_$corner/im2c"
    incr port_misses
    continue
  }
  set lib_direction [get_property $lib_pin direction]
  if { $lib_direction ne $direction } {
    views_check::fail "Liberty pin $name is $lib_direction, the RTL port is $direction"
    incr port_misses
  }
}
if { !$port_misses } {
  views_check::match "all [dict size $rtl_ports] RTL port bits are pins of im2c_$corner/im2c with the same direction"
}

# Arcs of the message port
set arcs [dict create]
foreach arc_set [$cell timing_arc_sets] {
  set from [$arc_set from]
  set to [$arc_set to]
  if { $from eq "NULL" || $to eq "NULL" } { continue }
  dict lappend arcs "[$from name] [$to name]" [$arc_set role]
}
set arc_misses 0
set arc_count 0
dict for { name direction } $rtl_ports {
  if { ![string match msg_* $name] } { continue }
  set roles [expr { [dict exists $arcs "clk_core $name"] ? [dict get $arcs "clk_core $name"] : {} }]
  if { $direction eq "output" } {
    set needed { "Reg Clk to Q" }
  } else {
    set needed { setup hold }
  }
  foreach role $needed {
    if { $role ni $roles } {
      views_check::fail "im2c_$corner has no $role arc from clk_core to $name"
      incr arc_misses
    } else {
      incr arc_count
    }
  }
}
if { !$arc_misses } {
  views_check::match "im2c_$corner has $arc_count arcs on the message port: clock-to-output on each msg output, setup and hold on each msg input"
}

# TOP WITH ONE INSTANCE
# The top's ports follow the LEF pins, buses regrouped from their bits.
set buses [dict create]
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in { POWER GROUND } } { continue }
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if { [regexp {^(\w+)\[(\d+)\]$} $name -> base bit] } {
    dict lappend buses $base [list $direction $bit]
  } else {
    dict set buses $name [list [list $direction ""]]
  }
}
set top_file $::env(CHECK_WORK)/views_top_$corner.v
set top [open $top_file w]
puts $top "module views_top ("
set ports {}
set connections {}
dict for { base bits } $buses {
  set direction [lindex $bits 0 0]
  if { [lindex $bits 0 1] eq "" } {
    lappend ports "  $direction $base"
  } else {
    set indexes [lmap bit $bits { lindex $bit 1 }]
    lappend ports "  $direction \[[tcl::mathfunc::max {*}$indexes]:[tcl::mathfunc::min {*}$indexes]\] $base"
  }
  lappend connections "    .$base\($base\)"
}
puts $top "[join $ports ,\n]\n);"
puts $top "  im2c u_block (\n[join $connections ,\n]\n  );"
puts $top "endmodule"
close $top
if { [catch {
  read_verilog $top_file
  link_design views_top
} error] } {
  views_check::cannot_run "top with one im2c: $error"
}
set instance [get_cells u_block]
if { [get_property $instance ref_name] ne "im2c" } { views_check::cannot_run "u_block is no im2c" }
puts "top: [llength [get_ports *]] ports around one im2c, linked to [get_name [get_property [get_lib_cells -of_objects $instance] library]]"

# Constraints as the view's own (the functional view's clk_core period): clock, uncertainty, OCV derates, drivers and loads. The clock
# must be propagated, or the model's clock tree path is taken as ideal and drops out of every arc.
set core_period ""
set view_sdc [open $::env(VIEWS_DIR)/im2c_func.sdc]
foreach line [split [read $view_sdc] \n] {
  regexp {^create_clock -name clk_core -period (\S+) } $line -> core_period
}
close $view_sdc
if { ![string is double -strict $core_period] } { views_check::cannot_run "no clk_core period in im2c_func.sdc" }
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_propagated_clock [get_clocks clk_core]
set_clock_uncertainty -setup [expr { 0.03 * $core_period }] [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y -input_transition_rise 0 -input_transition_fall 0 [all_inputs]
set_load 5 [all_outputs]
set message_inputs [get_ports -filter "direction == input" msg_*]
set_input_delay 0 -clock clk_core $message_inputs

# BLOCK TIMING FROM THE ROUTED LAYOUT
set block [dict create]
set figures [open $::env(CHECK_BLOCK)]
foreach line [split [read $figures] \n] {
  if { [llength $line] == 4 } { dict set block [lindex $line 1] [lrange $line 2 3] }
}
close $figures
if { ![dict exists $block msg_out_tvalid] } { views_check::cannot_run "$::env(CHECK_BLOCK) has no msg_out_tvalid" }

proc top_arrival { port } {
  sta::redirect_string_begin
  set failed [catch { report_arrival -digits 3 [get_ports $port] } error]
  set text [sta::redirect_string_end]
  if { $failed } { views_check::cannot_run "arrival at $port: $error" }
  if { ![regexp {\(clk_core \^\) r ([-0-9.e]+):([-0-9.e]+) f ([-0-9.e]+):([-0-9.e]+)} $text -> rise_early rise_late fall_early fall_late] } {
    views_check::cannot_run "no arrival from clk_core at $port"
  }
  return [list [expr { min($rise_early, $fall_early) }] [expr { max($rise_late, $fall_late) }]]
}

set model [dict create]
set value_misses 0
set worst_output 0.0
set worst_input 0.0
foreach port [get_ports msg_*] {
  set name [get_full_name $port]
  if { ![dict exists $block $name] } {
    views_check::fail "no block timing for $name"
    incr value_misses
    continue
  }
  lassign [dict get $block $name] block_first block_second
  if { [get_property $port direction] eq "output" } {
    lassign [top_arrival $name] model_first model_second
    set good [expr { [views_check::judge $name "clock-to-output min" $model_first $block_first -1] \
      & [views_check::judge $name "clock-to-output max" $model_second $block_second 1] }]
    set worst_output [expr { max($worst_output, abs($model_first - $block_first), abs($model_second - $block_second)) }]
  } else {
    set model_first [get_property $port slack_max]
    set model_second [get_property $port slack_min]
    set good [expr { [views_check::judge $name "setup slack" $model_first $block_first -1] \
      & [views_check::judge $name "hold slack" $model_second $block_second -1] }]
    set worst_input [expr { max($worst_input, abs($model_first - $block_first), abs($model_second - $block_second)) }]
  }
  dict set model $name [list $model_first $model_second]
  if { !$good } { incr value_misses }
}
foreach name { msg_out_tvalid msg_in_tvalid } {
  if { ![dict exists $model $name] } { continue }
  lassign [dict get $model $name] model_first model_second
  lassign [dict get $block $name] block_first block_second
  set kind [expr { $name eq "msg_out_tvalid" ? "clock-to-output min, max" : "setup, hold slack" }]
  puts [format "%s %s %s: model %.1f, %.1f ps, block %.1f, %.1f ps" $corner $name $kind $model_first $model_second $block_first $block_second]
}
foreach line $views_check::pessimistic { puts "NOTE $line" }
if { !$value_misses } {
  views_check::match [format "im2c_%s against the block at its corner, %d msg ports: outputs within %.1f ps, inputs within %.1f ps, %d values on the safe side beyond %.0f ps" \
    $corner [dict size $model] $worst_output $worst_input [llength $views_check::pessimistic] $views_check::tolerance_ps]
}

# OTHER CORNER
# The fast model must not repeat the slow one's clock-to-output.
if { [info exists ::env(CHECK_OTHER)] && $::env(CHECK_OTHER) ne "" } {
  if { ![file isfile $::env(CHECK_OTHER)] } { views_check::cannot_run "$::env(CHECK_OTHER) is missing" }
  set figures [open $::env(CHECK_OTHER)]
  set other [dict create]
  foreach line [split [read $figures] \n] {
    if { [llength $line] == 3 } { dict set other [lindex $line 0] [lrange $line 1 2] }
  }
  close $figures
  if { ![dict exists $other msg_out_tvalid] || ![dict exists $model msg_out_tvalid] } {
    views_check::cannot_run "no msg_out_tvalid figures to compare with $::env(CHECK_OTHER)"
  }
  set this_late [lindex [dict get $model msg_out_tvalid] 1]
  set other_late [lindex [dict get $other msg_out_tvalid] 1]
  if { [views_check::close_enough $this_late $other_late] } {
    views_check::fail [format "im2c_%s carries the other corner's clock-to-output on msg_out_tvalid (%.1f against %.1f ps)" $corner $this_late $other_late]
  } else {
    views_check::match [format "im2c_%s differs from the other corner on msg_out_tvalid (%.1f against %.1f ps)" $corner $this_late $other_late]
  }
}

set out [open $::env(CHECK_WORK)/model_$corner.txt w]
dict for { name values } $model { puts $out [list $name {*}$values] }
close $out

if { $views_check::fails } {
  puts "VIEWS CHECK FAIL ($corner): $views_check::fails mismatches"
  exit 1
}
puts "VIEWS CHECK PASS ($corner)"
