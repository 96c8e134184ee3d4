# HAND-OFF VIEW
# One view a session: the abstract, the timing model of one corner, or the constraints of one
# mode as they read on the routed layout.

foreach library $::env(VIEW_LIBS) { read_liberty $library }
read_db $::env(VIEW_ODB)
source $::env(DESIGN_ROOT)/flow/setrc.tcl

switch $::env(VIEW_KIND) {
  lef {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
  }
  liberty {
    # The SDC copy has no set_driving_cell, which would add the slow driver's delay to every
    # arc of the model.
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_OUT)
  }
  sdc {
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
    foreach sdc $::env(VIEW_SDC) { read_sdc $sdc }
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $::env(VIEW_OUT)
  }
  default {
    error "unknown view $::env(VIEW_KIND)"
  }
}
