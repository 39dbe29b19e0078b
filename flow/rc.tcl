# Iksano-ROI layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Give the power mesh layers the extraction rules' resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
