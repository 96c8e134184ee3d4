# BROKEN CHAIN CASE
# Copies the netlist with one connection changed: the scan input of the middle flop of chain 3
# is taken from the flop two places up the chain, so that one stage is skipped.
lassign $argv table_file netlist_file out_file

set chain_flops {}
set in [open $table_file]
gets $in
while { [gets $in line] >= 0 } {
  lassign [split $line \t] chain position instance
  if { $chain == 3 } { lappend chain_flops [string map {\\ {}} $instance] }
}
close $in
set middle [expr { [llength $chain_flops] / 2 }]
set victim [lindex $chain_flops $middle]
set source [lindex $chain_flops [expr { $middle - 2 }]]

set in [open $netlist_file]
set text [read $in]
close $in

# Each flop is one instance statement, from its name to the closing parenthesis.
proc statement { text name } {
  foreach form [list "\\$name " " $name "] {
    set start [string first $form $text]
    if { $start >= 0 } {
      return [list $start [string first ";" $text $start]]
    }
  }
  error "$name is not in the netlist"
}

lassign [statement $text $source] start end
if { ![regexp {\.QN\(([^()]*)\)} [string range $text $start $end] -> source_net] } { error "$source has no QN" }
lassign [statement $text $victim] start end
set body [string range $text $start $end]
if { ![regsub {\.SI\([^()]*\)} $body ".SI($source_net)" changed] } { error "$victim has no SI" }
set text [string replace $text $start $end $changed]

set out [open $out_file w]
puts -nonewline $out $text
close $out
puts "chain 3 position $middle: $victim/SI now on [string trim $source_net] from position [expr { $middle - 2 }]"
