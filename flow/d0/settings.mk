# D0 LAST ECO
# After C0's trim, D0 times the trim's routed result on its own extraction and mends what that routing moved
# (touch-up, flow/d0.mk). The first D0 expander ended its trim at +3.0 ps of hold on the trim's estimates and read
# -3.5 ps in sign-off at FF, on a scan path into a register whose clock net the trim had buffered (run 060).
stepping_last_eco = $(if $(filter D0,$(STEPPING)),touchup,$(if $(from_synthesis),trim,eco))

# TOUCH-UP EDITS
# A second driver for the far loads of a net that the trim's routing lengthened (flow/d0/touchup_edits.tcl): the
# first D0 bank's trim routed a net of 27 loads in the lookup from a BUFx10 out to 144.4 ps at its far loads (run
# 060), which a larger driver can't mend.
D0_TOUCHUP_EDIT_TCL := flow/d0/touchup_edits.tcl
