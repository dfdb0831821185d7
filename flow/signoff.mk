# SIGN-OFF OF EVERY LEVEL
# From an empty build folder: each level to GDS through its ECO, the full sign-off run of each level, then the own
# checks on the final databases and netlists. Each step starts as soon as the steps it needs have passed, within a
# memory budget, the step with the longest estimated chain to the end of the run first (`python3 flow/signoff_all.py
# --b0 --c0 --dry-run` prints the order with the estimates). One line a check in build/signoff_all/summary.txt, and
# a non-zero exit when any fails or can't run. RECORD=1 passes --record to every sign-off run, RELEASE=1 adds a
# --release run of each level after its sign-off run, B0=1 adds the B0 stepping, and C0=1 adds the C0 stepping with
# B0, which C0 is compared against.
.PHONY: signoff clean-all

signoff:
	$(MAKE) --no-print-directory clean-all
	NUM_CORES=$(NUM_CORES) python3 flow/signoff_all.py $(if $(RECORD),--record) $(if $(RELEASE),--release) $(if $(B0),--b0) \
	  $(if $(C0),--c0)

clean-all:
	rm -rf build/flow build/b0 build/c0 build/signoff build/signoff_all build/flat build/scan build/xreset build/targets \
	  build/unit build/bad_input build/pictures build/handoff build/handoff-work build/spares
