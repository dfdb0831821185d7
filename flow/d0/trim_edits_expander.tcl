# D0 TRIM EDITS OF THE EXPANDER
# C0's trim edits, with the clock leaves judged at 60 ps at SS in place of ECO_CLOCK_SLEW_PS's 70.
#
# Sign-off holds each register's clock pin to 60 ps at TT. The 70 ps at SS of the ECO stage stands for about 55 ps
# at TT where a driver's own delay sets the slew, but where a long leaf wire sets it the slew hardly falls from SS
# to TT. In run 068 the leaf of lane-buffer slot 1's fields stood 40 um from its 17 registers: at the start of the
# trim 13 of them read over 60 ps at SS (67.5 ps at worst), under 70, so the trim let them pass, and sign-off read
# 12 of them over the limit at TT (64.3 ps) and 67.9 ps at SS. At 60 ps the long-wire step of C0's edits
# (flow/c0/eco_edits.tcl) gives such registers a BUFx12 at their centre, as it gave slot 6's at 70. On run 068's
# ECO database the two slots' 31 registers are the only ones over 60 ps.
#
# The edit is made here, in the trim, so that the touch-up times the new leaf on its own extraction. A copy of the
# leaf driver made in the touch-up instead left hold at +3.5 ps after the touch-up's repair, on estimated wires, and
# sign-off read -7.6 ps at FF once they were routed (run 069).
set ::env(ECO_CLOCK_SLEW_PS) 60.0
source $::env(FLOW_DIR)/c0/eco_edits.tcl
