# WIRE PARASITICS
# The platform gives M8 and M9 no resistance, which stops the drop analysis; these are the
# extraction rules' values.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47E-01
