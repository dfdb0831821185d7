source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, the M4 figure. The tree is routed on M5 and above, so take M5.
set_wire_rc -clock -layer M5
