# X AFTER RESET
# Four-state simulation of the top in Icarus, from power-up, with each reset alone and both together.
.PHONY: xreset xreset-c0 xreset-fails
xreset:
	tb/xreset/xreset.sh build/xreset/rtl

xreset-c0:
	XRESET_DEFINES=-DCPA_FINE_CLOCK_GATES tb/xreset/xreset.sh build/xreset/c0

# The bad input is a copy of the egress without the reset of its output valid flop, so that l2_valid stays X.
xreset-fails:
	mkdir -p build/xreset/bad
	sed '/^ *out_valid_q <= 1.b0;$$/d' rtl/cpa_egress.sv > build/xreset/bad/cpa_egress.sv
	! cmp -s rtl/cpa_egress.sv build/xreset/bad/cpa_egress.sv
	! tb/xreset/xreset.sh build/xreset/bad/run rtl/cpa_egress.sv=build/xreset/bad/cpa_egress.sv \
	  > build/xreset/bad/run.log 2>&1
	grep -m 1 -E 'FAIL both: l2_valid\[[0-3]\] is x' build/xreset/bad/run.log
	grep -q 'FAIL xreset core' build/xreset/bad/run.log
	grep -q 'FAIL xreset ahb' build/xreset/bad/run.log
	@echo "xreset failed on the bad input, as it must"
