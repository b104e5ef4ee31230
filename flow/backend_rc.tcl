# WIRE VALUES
source $::env(PLATFORM_DIR)/setRC.tcl

# The tree is routed on M5 and above, whose resistance is well under the platform's clock estimate
set_wire_rc -clock -layer M5

# M8 and M9 carry only the supply mesh, and the platform gives them no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
