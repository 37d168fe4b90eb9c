source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 to M6. M5's
# values keep the tree builder from padding for resistance that the routed tree does not have.
set_wire_rc -clock -layer M5
