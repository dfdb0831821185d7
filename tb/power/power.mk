# POWER SIMULATION
# Switching activity of the whole unit in SAIF, for the top-level testbench's workload run (RUN=workload) or for
# an idle unit (RUN=idle), into $(POWER_SIM_OUT)/<revision>/<run>/activity.saif. Each level is a database, a
# netlist or rtl. By default every level is the final database of POWER_REVISION, which is REVISION when it is
# given and B0 otherwise, for example make power-sim REVISION=B0 RUN=idle. RTL levels take the files and defines of
# the revision's design description (designs/cpa_top_c0.json for C0).
RUN ?= workload
POWER_SIM_OUT ?= build/power-sim
POWER_REVISION = $(if $(filter command line environment,$(origin REVISION)),$(REVISION),B0)
power_revision = $(shell echo '$(POWER_REVISION)' | tr A-Z a-z)
power_a0_database = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/6_final.odb
power_eco_database = $(if $(filter c0,$(power_revision)),build/c0/flow/$(1)/results/asap7/$(1)/base,build/$(power_revision)/$(1))/6_final.odb
power_database = $(if $(filter a0,$(power_revision)),$(call power_a0_database,$(1)),$(call power_eco_database,$(1)))
POWER_DESIGN ?= $(firstword $(wildcard designs/cpa_top_$(power_revision).json) designs/cpa_top.json)
POWER_TOP ?= $(call power_database,cpa_top)
POWER_BANK ?= $(call power_database,cpa_bank)
POWER_EXPANDER ?= $(call power_database,cpa_expander)

.PHONY: power-sim power-sim-fails
power-sim:
	POWER_DESIGN=$(POWER_DESIGN) tb/power/power_sim.sh $(RUN) $(POWER_SIM_OUT)/$(power_revision)/$(RUN) \
	  $(POWER_TOP) $(POWER_BANK) $(POWER_EXPANDER)

# BAD INPUTS
# On the RTL of every level, to keep the builds short. The idle run passes there, and each bad input must fail
# with its own message: a missing database, a clock gate model whose gate never opens, a request in the idle
# window, a clock period of 1.5 ns in place of 1.25 ns, a SAIF without the scope of bank 3, and a window whose
# two runs are swapped.
power_bad = $(POWER_SIM_OUT)/bad

power-sim-fails:
	rm -rf $(power_bad)
	mkdir -p $(power_bad)
	tb/power/power_sim.sh idle $(power_bad)/good rtl rtl rtl > $(power_bad)/good.log 2>&1
	grep -x 'PASS power-sim idle: $(power_bad)/good/activity.saif' $(power_bad)/good.log
	! tb/power/power_sim.sh idle $(power_bad)/missing rtl $(power_bad)/none/6_final.odb rtl > $(power_bad)/missing.log 2>&1
	grep -x 'FAIL power-sim: cpa_bank input $(power_bad)/none/6_final.odb not found' $(power_bad)/missing.log
	sed 's/assign GCLK = CLK & enable_latch;/assign GCLK = CLK \& enable_latch \& SE;/' tb/scan/ICGx1_ASAP7_75t_R.v \
	  > $(power_bad)/ICGx1_ASAP7_75t_R.v
	! cmp -s tb/scan/ICGx1_ASAP7_75t_R.v $(power_bad)/ICGx1_ASAP7_75t_R.v
	! POWER_ICG_MODEL=$(power_bad)/ICGx1_ASAP7_75t_R.v POWER_SIM_SECONDS=600 \
	  tb/power/power_sim.sh workload $(power_bad)/clock_gate rtl rtl rtl > $(power_bad)/clock_gate.log 2>&1
	grep -x 'FAIL workload: the bench did not reach BENCH PASS, see $(power_bad)/clock_gate/end.log' \
	  $(power_bad)/clock_gate.log
	! POWER_PLUSARGS=+idle_fault=request tb/power/power_sim.sh idle $(power_bad)/request rtl rtl rtl \
	  > $(power_bad)/request.log 2>&1
	grep -q '^ERROR .*l2_valid is .* with no request sent' $(power_bad)/request.log
	grep -x 'FAIL idle: the bench did not reach IDLE PASS, see $(power_bad)/request/end.log' $(power_bad)/request.log
	! POWER_PLUSARGS=+period_ns=1.5 tb/power/power_sim.sh idle $(power_bad)/period rtl rtl rtl \
	  > $(power_bad)/period.log 2>&1
	grep -x 'IDLE PASS' $(power_bad)/period.log
	grep -x 'FAIL cpa_bank 2: clk_core toggles at 1.3333e+09 a second, expected 1.6e+09 within 0.1%' \
	  $(power_bad)/period.log
	sed 's/^\( *\)(INSTANCE u_bank_3$$/\1(INSTANCE u_bank_9/' $(power_bad)/good/activity.saif > $(power_bad)/scope.saif
	! python3 tb/power/saif_activity.py check $(power_bad)/scope.saif > $(power_bad)/scope.log 2>&1
	grep -x 'FAIL cpa_bank 3: no scope cpa_power_root/tb/dut/u_bank_3' $(power_bad)/scope.log
	grep -x 'FAIL 1 checks' $(power_bad)/scope.log
	! python3 tb/power/saif_activity.py window $(power_bad)/period/end.saif $(power_bad)/period/start.saif \
	  -o $(power_bad)/swap.saif > $(power_bad)/swap.log 2>&1
	grep -x 'FAIL the window from 7500300 to 1500300 is empty' $(power_bad)/swap.log
	@echo "power simulation failed on every bad input, as it must"
