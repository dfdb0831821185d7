# D0 LAST ECO
# After C0's trim, D0 times the trim's routed result on its own extraction and mends what that routing moved
# (touch-up, flow/d0.mk). The first D0 expander ended its trim at +3.0 ps of hold on the trim's estimates and read
# -3.5 ps in sign-off at FF, on a scan path into a register whose clock net the trim had buffered (run 060).
stepping_last_eco = $(if $(filter D0,$(STEPPING)),touchup,$(if $(from_synthesis),trim,eco))
