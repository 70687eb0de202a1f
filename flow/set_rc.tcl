# Layer parasitics
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, where the tree is routed, instead of the platform's mean
set_wire_rc -clock -layer M5
