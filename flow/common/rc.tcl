source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, the M4 figure. The tree may use M4 and above
# (MIN_CLK_ROUTING_LAYER in flow/common.mk), and the estimate takes M5's figure for all of it.
set_wire_rc -clock -layer M5
