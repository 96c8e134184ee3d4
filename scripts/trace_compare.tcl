#!/usr/bin/env tclsh

proc fail {text} {
  puts "TRACE COMPARE FAIL: $text"
  exit 1
}

# Arguments: the trace of the patched RTL, then that of release 1.1.
if {[llength $argv] != 2} { fail "cannot run: expected two traces, got '$argv'" }
lassign $argv patched_path reference_path

# READ
# Returns the compared lines, the register address of every response word (-1 elsewhere) and
# the notes of aborts and restarts.
proc read_trace {path} {
  if {![file isfile $path]} { fail "cannot run: no trace $path" }
  set in [open $path r]
  set lines {}
  set addresses {}
  set aborts {}
  set restarts {}
  set resets {}
  set enables {}
  set header 1
  set next_address -1
  set number 0
  while {[gets $in line] >= 0} {
    incr number
    if {[regexp {^# abort (\d+)$} $line -> edge]} { lappend aborts $edge; continue }
    if {[regexp {^# restart (\d+)$} $line -> edge]} { lappend restarts $edge; continue }
    if {[regexp {^# reset (\d+)$} $line -> edge]} { lappend resets $edge; continue }
    if {[regexp {^# enable (\d+) ([01x])$} $line -> edge value]} { lappend enables $edge $value; continue }
    set address -1
    if {[regexp {^out (\d+) ([0-9a-f]{8}) ([01])$} $line -> edge data last]} {
      scan $data %x word
      if {$header} {
        # READ with status 0: the data words that follow belong to address, address + 1 and so on
        if {($word >> 28) == 2 && (($word >> 16) & 0xF) == 0} {
          set next_address [expr {$word & 0xFFFF}]
        } else {
          set next_address -1
        }
      } elseif {$next_address >= 0} {
        set address $next_address
        incr next_address
      }
      set header [expr {$last eq "1"}]
    } elseif {![regexp {^(in \d+ [0-9a-f]{8} [01]|ready \d+ [01x]|tx \d+ [0-9a-f]{16}|rx_in \d+ [0-9a-f]{8}|rx_out \d+ [0-9a-fxz]{8} [01xz]|case \d+ .*)$} $line]} {
      close $in
      fail "cannot run: line $number of $path not understood: $line"
    }
    lappend lines $line
    lappend addresses $address
  }
  close $in
  if {[llength $lines] == 0} { fail "cannot run: trace $path is empty" }
  # A core reset ends an abort as a restart does, and the capture that it clears is no abort.
  set kept {}
  foreach abort $aborts {
    set by_reset 0
    foreach reset $resets { if {$abort >= $reset && $abort <= $reset + 3} { set by_reset 1 } }
    if {!$by_reset} { lappend kept $abort }
  }
  return [list $lines $addresses $kept $restarts $resets $enables]
}

lassign [read_trace $patched_path] patched patched_address aborts restarts resets patched_enables
lassign [read_trace $reference_path] reference reference_address - - - reference_enables

# An abort stands from its edge until the next restart, or until the edge after the assertion
# edge of a core reset, from which the reset holds every gate open.
proc abort_standing {edge aborts restarts} {
  set last_abort -1
  foreach abort $aborts { if {$abort < $edge && $abort > $last_abort} { set last_abort $abort } }
  if {$last_abort < 0} { return 0 }
  foreach restart $restarts { if {$restart > $last_abort && $restart <= $edge} { return 0 } }
  foreach reset $::resets { if {$reset > $last_abort && $reset < $edge} { return 0 } }
  return 1
}

# The patched gate may be closed where release 1.1 keeps it open, from the abort until it opens
# again for the restart that ends it, which takes up to 3 edges.
proc gate_window {edge aborts restarts} {
  if {[abort_standing $edge $aborts $restarts]} { return 1 }
  foreach restart $restarts {
    if {$edge >= $restart && $edge < $restart + 3 && [abort_standing $restart $aborts $restarts]} { return 1 }
  }
  return 0
}

proc value_at {edge changes} {
  set value x
  foreach {change_edge change_value} $changes {
    if {$change_edge > $edge} { break }
    set value $change_value
  }
  return $value
}

proc case_of {edge lines} {
  foreach line $lines {
    if {[regexp {^case (\d+) (.*)$} $line -> case_edge text] && $case_edge >= $edge} { return "in case '$text'" }
  }
  return "after the last case"
}

# COMPARE
set expected 0
set unexpected 0
set count [expr {min([llength $patched], [llength $reference])}]
for {set index 0} {$index < $count} {incr index} {
  set mine [lindex $patched $index]
  set theirs [lindex $reference $index]
  if {$mine eq $theirs} { continue }
  if {[regexp {^out (\d+) ([0-9a-f]{8}) ([01])$} $mine -> edge data last]
      && [regexp {^out (\d+) ([0-9a-f]{8}) ([01])$} $theirs -> other_edge other_data other_last]
      && $edge == $other_edge && $last eq $other_last
      && [lindex $reference_address $index] == 0x10} {
    scan $data %x word
    scan $other_data %x other_word
    # Only STATUS.capture busy may differ, read as 0 by the patched design while its abort stands.
    if {($word ^ $other_word) == 0x2 && ($word & 0x2) == 0 && [abort_standing $edge $aborts $restarts]} {
      incr expected
      if {$expected <= 5} { puts "expected: STATUS at edge $edge reads 0x$data, release 1.1 0x$other_data (capture aborted)" }
      continue
    }
  }
  incr unexpected
  if {$unexpected <= 10} {
    regexp {^\S+ (\d+)} $mine -> edge
    puts "DIFFERENCE at line [expr {$index + 1}] [case_of $edge $patched]"
    puts "  patched:     $mine"
    puts "  release 1.1: $theirs"
  }
}
# CAPTURE GATE
if {[llength $patched_enables] == 0 || [llength $reference_enables] == 0} {
  fail "cannot run: a trace has no capture gate enable"
}
set splits {}
foreach {edge value} [concat $patched_enables $reference_enables] { lappend splits $edge }
foreach restart $restarts { lappend splits [expr {$restart + 3}] }
set gate_expected 0
foreach edge [lsort -integer -unique $splits] {
  set mine [value_at $edge $patched_enables]
  set theirs [value_at $edge $reference_enables]
  if {$mine eq $theirs} { continue }
  if {$mine eq "0" && $theirs eq "1" && [gate_window $edge $aborts $restarts]} {
    incr gate_expected
    continue
  }
  incr unexpected
  if {$unexpected <= 10} {
    puts "DIFFERENCE of the capture gate enable from edge $edge [case_of $edge $patched]: patched $mine, release 1.1 $theirs"
  }
}

if {[llength $patched] != [llength $reference]} {
  incr unexpected
  puts "DIFFERENCE in length: patched [llength $patched] lines, release 1.1 [llength $reference] lines"
}

set totals "$count lines, [llength $aborts] aborts, $expected STATUS words and $gate_expected gate intervals differ during aborts"
if {$unexpected > 0} { fail "$unexpected unexpected differences, $totals" }
if {$expected == 0 && $gate_expected == 0} {
  puts "TRACE COMPARE PASS: identical, $totals"
} else {
  puts "TRACE COMPARE PASS: only the expected differences, $totals"
}
