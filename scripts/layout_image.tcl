# Cells under about one pixel are not drawn, so the resolution stays near a row height per
# pixel. The supply grid and the signal wires are left out; LAYOUT_CLOCKS=1 draws the clock
# wires and hides the filler cells.
foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
read_def $::env(LAYOUT_DEF)
set hidden { Nets/Power Nets/Ground Nets/Signal Misc/Instances/Names Misc/Instances/Pins }
if { [info exists ::env(LAYOUT_CLOCKS)] && $::env(LAYOUT_CLOCKS) } {
  lappend hidden Instances/Physical/Fill\ cell
} else {
  lappend hidden Nets/Clock Shape\ Types/Routing/*
}
set options {}
foreach control $hidden { lappend options -display_option [list $control false] }
save_image {*}$options -resolution 0.2 $::env(LAYOUT_IMAGE)
