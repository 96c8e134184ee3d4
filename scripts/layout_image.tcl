# Cells under about one pixel are not drawn, so the resolution stays near a row height per
# pixel; the supply grid and the wires are left out.
foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
read_def $::env(LAYOUT_DEF)
set options {}
foreach control { Nets/Power Nets/Ground Nets/Signal Nets/Clock Shape\ Types/Routing/* Misc/Instances/Names Misc/Instances/Pins } {
  lappend options -display_option [list $control false]
}
save_image {*}$options -resolution 0.2 $::env(LAYOUT_IMAGE)
