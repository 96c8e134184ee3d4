set fails 0
proc match { what } { puts "MATCH $what" }
proc fail { what } {
  global fails
  incr fails
  puts "FAIL $what"
}

if { $argc != 1 } {
  puts "FAIL cannot run: usage views_check_files.tcl VIEW_FOLDER"
  exit 1
}
set views [lindex $argv 0]

# VIEW FILES
# The constraints and the gate report come once for each speed grade: 1 GHz, and 900 MHz (_900).
set names { im2c.gds im2c.lef im2c.v im2c.spef im2c_slow.lib im2c_fast.lib im2c_func.sdc im2c_shift.sdc im2c_clock_gates.csv
  im2c_func_900.sdc im2c_shift_900.sdc im2c_clock_gates_900.csv }
foreach name $names {
  set path $views/$name
  if { ![file isfile $path] } {
    fail "view $name is missing"
  } elseif { [file size $path] == 0 } {
    fail "view $name is empty"
  } else {
    match "view $name, [file size $path] bytes"
  }
}
foreach path [glob -nocomplain -directory $views *] {
  if { [file tail $path] ni $names } { fail "[file tail $path] in the view folder is no view" }
}

# MODE CONSTRAINTS
# A view stands alone only if it reads no other file, and clk_core runs at its grade's period.
set core_periods { func 1000 shift 10000 func_900 1111 shift_900 10000 }
foreach mode { func shift func_900 shift_900 } {
  set path $views/im2c_$mode.sdc
  if { ![file isfile $path] } { continue }
  set file [open $path]
  set number 0
  set readers 0
  set clocks {}
  while { [gets $file line] >= 0 } {
    incr number
    set command [lindex [regexp -inline {^\s*([^\s#]\S*)} $line] 1]
    if { $command in { source read_sdc include } } {
      fail "im2c_$mode.sdc line $number reads another file: [string trim $line]"
      incr readers
    }
    if { [regexp {^create_clock -name (\S+) -period (\S+)} $line -> clock period] } { lappend clocks "$clock [format %g $period]" }
  }
  close $file
  if { !$readers } { match "im2c_$mode.sdc reads no other file ($number lines, clocks [join $clocks {, }] ps)" }
  if { [llength $clocks] != 3 } { fail "im2c_$mode.sdc creates [llength $clocks] clocks, expected 3" }
  set core [lsearch -inline $clocks "clk_core *"]
  if { $core ne "clk_core [dict get $core_periods $mode]" } {
    fail "im2c_$mode.sdc gives '$core', expected clk_core at [dict get $core_periods $mode] ps"
  }
}

# REGIONAL GATE REPORTS
foreach report { im2c_clock_gates.csv im2c_clock_gates_900.csv } {
  set path $views/$report
  if { ![file isfile $path] } { continue }
  puts "gate report $report"
  set file [open $path]
  set header [gets $file]
  set rows [dict create]
  while { [gets $file line] >= 0 } {
    set fields [split $line ,]
    if { [llength $fields] != 6 } {
      fail "unparsed gate report line: $line"
      continue
    }
    lassign $fields corner item name value limit result
    dict set rows [list $corner $item $name] [list $value $limit $result]
  }
  close $file
  if { $header ne "corner,item,name,value,limit,result" } { fail "gate report header is '$header'" }

  set items {}
  foreach gate { u_cg_filter0 u_cg_filter1 u_cg_kernel u_cg_capture u_cg_adapt } {
    foreach item { "gate arrival (ps)" "enable slack (ps)" "enable hold slack (ps)" } { lappend items [list $item $gate] }
  }
  lappend items [list "gate spread (ps)" all] [list "gated share (%)" clk_core]
  foreach clock { clk_core clk_tx clk_rx } {
    lappend items [list "insertion delay (ps)" $clock] [list "skew (ps)" $clock]
  }
  foreach corner { SS FF } {
    set found 0
    set misses 0
    set summary {}
    foreach entry $items {
      lassign $entry item name
      if { ![dict exists $rows [list $corner $item $name]] } {
        fail "gate report has no $corner row '$item' for $name"
        continue
      }
      lassign [dict get $rows [list $corner $item $name]] value limit result
      if { ![string is double -strict $value] || $result ni { met MISS } } {
        fail "gate report $corner '$item' $name: value '$value', result '$result'"
        continue
      }
      incr found
      if { $result eq "MISS" } { incr misses }
      if { [string match "enable*" $item] || [string match "gate arrival*" $item] } {
        dict lappend summary $item $value
      } else {
        dict set summary "$item $name" $value
      }
    }
    if { $found == [llength $items] } {
      match "gate report at $corner: all [llength $items] rows, $misses of them missed"
      dict for { item values } $summary {
        if { [llength $values] > 1 } {
          puts "  $corner $item: [join $values {, }] (u_cg_filter0, filter1, kernel, capture, adapt)"
        } else {
          puts "  $corner $item: $values"
        }
      }
    }
  }
}

if { $fails } {
  puts "VIEWS CHECK FAIL (files): $fails mismatches"
  exit 1
}
puts "VIEWS CHECK PASS (files)"
