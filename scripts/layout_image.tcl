# Picture of a placed or routed DEF, drawn without a display: cells, macros and pins, with the
# supply grid and signal wires left out.
foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
read_def $::env(LAYOUT_DEF)
set options {}
foreach control { Nets/Power Nets/Ground Nets/Signal Nets/Clock Shape\ Types/Routing/* Misc/Instances/Names Misc/Instances/Pins } {
  lappend options -display_option [list $control false]
}
save_image {*}$options -width 700 $::env(LAYOUT_IMAGE)
