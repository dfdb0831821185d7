# FLAT TIMING
# The top and its five partitions in one OpenSTA session a mode and corner, each level from its own netlist and
# SPEF. The top's own run sees the partitions only through their Liberty views. Negative slack is reported, and
# a session fails only when it can't time the whole design.
.PHONY: flat-timing flat-timing-fails flat-clock-transition-fails

FLAT_LEVEL ?= cpa_top
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast typical

flat-timing:
	python3 flow/flat_timing.py --level $(FLAT_LEVEL) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS)

# BAD INPUTS
# Each case must stop the run with its own reason: a partition's SPEF that isn't there, an SRAM master without a
# Liberty view, a SPEF cut after 5,000 nets, at the top a partition's netlist or one copy's SPEF left out, and a
# hold uncertainty of 500 ps, which --require-met must fail.
flat_fails := build/flat/fails
flat_fail_instance := $(if $(filter cpa_top,$(FLAT_LEVEL)),u_bank_2,top)
flat_fail_level := $(if $(filter cpa_top,$(FLAT_LEVEL)),cpa_bank,$(FLAT_LEVEL))
flat_fail_sram := $(if $(filter cpa_expander,$(flat_fail_level)),fakeram7_256x32,fakeregfile_64x64)
flat_fail_run = python3 flow/flat_timing.py --level $(FLAT_LEVEL) --modes func --corners slow --out $(flat_fails)/$(1)

flat-timing-fails:
	mkdir -p $(flat_fails)
	! $(call flat_fail_run,missing_spef) --spef $(flat_fail_instance)=$(flat_fails)/absent.spef \
	  > $(flat_fails)/missing_spef.log 2>&1
	cat $(flat_fails)/missing_spef.log
	grep -q '^FLAT FAIL missing SPEF .*absent.spef' $(flat_fails)/missing_spef.log
	sed 's/^\( *\)$(flat_fail_sram) /\1$(flat_fail_sram)_absent /' \
	  $(call results,$(flat_fail_level))/6_final.v > $(flat_fails)/$(flat_fail_level)_absent_cell.v
	grep -q '$(flat_fail_sram)_absent ' $(flat_fails)/$(flat_fail_level)_absent_cell.v
	! $(call flat_fail_run,absent_cell) --netlist $(flat_fail_level)=$(flat_fails)/$(flat_fail_level)_absent_cell.v \
	  > $(flat_fails)/absent_cell.log 2>&1
	cat $(flat_fails)/absent_cell.log
	grep -q '^FLAT FAIL link of $(FLAT_LEVEL) failed' $(flat_fails)/absent_cell.log
	grep -q 'module $(flat_fail_sram)_absent not found' $(flat_fails)/absent_cell.log
ifeq ($(FLAT_LEVEL),cpa_top)
	! $(call flat_fail_run,absent_module) --netlist cpa_bank=none > $(flat_fails)/absent_module.log 2>&1
	cat $(flat_fails)/absent_module.log
	grep -q '^FLAT FAIL link of cpa_top failed' $(flat_fails)/absent_module.log
	grep -q 'module cpa_bank not found' $(flat_fails)/absent_module.log
	! $(call flat_fail_run,unannotated) --spef u_bank_3=none > $(flat_fails)/unannotated.log 2>&1
	cat $(flat_fails)/unannotated.log
	grep -q '^FLAT FAIL [0-9]* loaded drivers unannotated or partially' $(flat_fails)/unannotated.log
endif
	awk '/^\*D_NET/ { count++ } count <= 5000' $(call results,$(flat_fail_level))/6_final.spef \
	  > $(flat_fails)/$(flat_fail_level)_cut.spef
	! $(call flat_fail_run,cut_spef) --spef $(flat_fail_instance)=$(flat_fails)/$(flat_fail_level)_cut.spef \
	  > $(flat_fails)/cut_spef.log 2>&1
	cat $(flat_fails)/cut_spef.log
	grep -q '^FLAT FAIL [0-9]* loaded drivers unannotated or partially' $(flat_fails)/cut_spef.log
	mkdir -p $(flat_fails)/sdc
	cp constraints/$(FLAT_LEVEL)_func.sdc $(flat_fails)/sdc/
	sed 's/^set_clock_uncertainty -hold 5 /set_clock_uncertainty -hold 500 /' constraints/$(FLAT_LEVEL).sdc \
	  > $(flat_fails)/sdc/$(FLAT_LEVEL).sdc
	! cmp -s constraints/$(FLAT_LEVEL).sdc $(flat_fails)/sdc/$(FLAT_LEVEL).sdc
	! $(call flat_fail_run,hold_miss) --sdc-dir $(flat_fails)/sdc --require-met > $(flat_fails)/hold_miss.log 2>&1
	cat $(flat_fails)/hold_miss.log
	grep -q '^FLAT FAIL func slow: hold WNS -' $(flat_fails)/hold_miss.log
	! $(call flat_fail_run,transition_miss) --judge-transitions --transition-limits 50 80 --require-met \
	  > $(flat_fails)/transition_miss.log 2>&1
	cat $(flat_fails)/transition_miss.log
	grep -q '^FLAT FAIL func slow: signal transition [0-9.]* ps at .*, over 50$$' $(flat_fails)/transition_miss.log
	@echo "flat timing failed on every bad input, as it must"

# A clock limit of 50 ps, which the partition's tree breaks at SS, must fail a judged run on its own: clock pins
# are judged apart from signal pins, because the timer ignores the SDC's clock-path limit. Any revision and level,
# for example FLAT_REVISION=D0 FLAT_LEVEL=cpa_bank.
FLAT_REVISION ?= A0

flat-clock-transition-fails:
	mkdir -p $(flat_fails)
	! python3 flow/flat_timing.py --revision $(FLAT_REVISION) --level $(FLAT_LEVEL) --modes func --corners slow \
	  --judge-transitions --transition-limits 110 50 --require-met --out $(flat_fails)/clock_transition_miss \
	  > $(flat_fails)/clock_transition_miss.log 2>&1
	cat $(flat_fails)/clock_transition_miss.log
	grep -q '^FLAT FAIL func slow: clock transition [0-9.]* ps at .*, over 50$$' $(flat_fails)/clock_transition_miss.log
	! grep -q '^FLAT FAIL func slow: signal transition' $(flat_fails)/clock_transition_miss.log
	@echo "flat timing failed on the clock limit, as it must"
