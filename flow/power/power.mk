# POWER BREAKDOWN
# The power of each level's final database of REVISION (B0 unless given) at TT, by group and by RTL unit, from its
# sign-off run's parasitics and workload activity, partitions first. The top counts each partition with that
# partition's own breakdown, as sign-off does. POWER_SOURCE holds the databases and sign-off runs, and
# POWER_ODB_<level>, POWER_SPEF_<level>, POWER_ACTIVITY_<level>, POWER_REPORT_<level> and POWER_SDC_<level> replace
# single inputs.
POWER_SOURCE ?= build
POWER_BUILD ?= build/power

# A SAIF file (POWER_SAIF, or POWER_SAIF_<level>) replaces the sign-off activity, with its scope in
# POWER_SAIF_SCOPE_<level>, and names the run. Such a run is not compared with sign-off. Note that the SAIF reader
# of this OpenROAD build takes no slash or dot inside a name, and that nested scopes do not reach the flat cells of
# a final database (u_lookup/tag_q..., g_lane[0].u_lane/...), so a SAIF of the final netlists annotates only the
# cells whose names hold neither, and the run stops at its activity check.
POWER_SAIF ?=
POWER_RUN ?= $(if $(POWER_SAIF),$(basename $(notdir $(POWER_SAIF))),workload)
POWER_THREADS := 1

# The same database, parasitics and activity give sign-off's figure to within 1e-6 mW at every B0 level. Of the
# errors found in building the script, the smallest moved the expander by 0.009% (the kit views' clock-to-output
# arcs) and the largest moved the bank by 1.0% (escaped clock-net names left without parasitics).
POWER_TOLERANCE_PCT := 0.001

breakdown_revision = $(if $(filter command line environment,$(origin REVISION)),$(REVISION),B0)
breakdown_rev = $(shell echo $(breakdown_revision) | tr A-Z a-z)
power_dir = $(POWER_BUILD)/$(breakdown_revision)/$(1)
power_signoff = $(POWER_SOURCE)/signoff/$(1)-$(breakdown_rev)
# C0 is built by the flow rules into c0/flow, B0 by its ECO into b0.
power_results = $(if $(filter c0,$(breakdown_rev)),$(POWER_SOURCE)/c0/flow/$(1)/results/asap7/$(1)/base,$(POWER_SOURCE)/$(breakdown_rev)/$(1))
power_odb = $(or $(POWER_ODB_$(1)),$(call power_results,$(1))/6_final.odb)
power_spef = $(or $(POWER_SPEF_$(1)),$(call power_signoff,$(1))/parasitics/TT.spef)
power_activity = $(or $(POWER_ACTIVITY_$(1)),$(call power_signoff,$(1))/activity/activity.tcl)
power_report = $(or $(POWER_REPORT_$(1)),$(call power_signoff,$(1))/report.json)
power_sdc = $(or $(POWER_SDC_$(1)),constraints/$(1)_b0_func.sdc)
power_saif = $(or $(POWER_SAIF_$(1)),$(POWER_SAIF))

# LIBERTY
# The kit's TT cells and SRAM views, and at the top the partitions' typical views of the same revision. The kit's
# SRAM views and the partitions' views launch their outputs on the clock edge, and the timer then leaves the
# activity given for those outputs, and for the gates that only they feed, unused. The power session reads
# copies of those views with the clock-to-output arcs combinational, as sign-off's power session does.
POWER_KIT = $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_CELLS = $(foreach vt,RVT LVT SLVT,$(foreach family,AO INVBUF OA SIMPLE SEQ,\
  $(firstword $(wildcard $(POWER_KIT)/asap7sc7p5t_$(family)_$(vt)_TT_nldm_*.lib*))))
POWER_SRAMS := fakeregfile_32x46 fakeregfile_64x64 fakeram7_256x32 fakeregfile_128x64
POWER_PARTITIONS := cpa_bank cpa_expander
power_views = $(or $(POWER_VIEWS),$(POWER_SOURCE)/$(breakdown_rev)$(if $(filter c0,$(breakdown_rev)),/flow)/views)
power_partition_views = $(if $(filter cpa_top,$(1)),$(foreach level,$(POWER_PARTITIONS),$(power_views)/$(level)_typical.lib))
power_timing_liberty = $(POWER_CELLS) $(addprefix $(POWER_KIT)/,$(POWER_SRAMS:=.lib)) $(call power_partition_views,$(1))
power_liberty_dir = $(call power_dir,$(1))/liberty
power_liberty = $(POWER_CELLS) $(addprefix $(call power_liberty_dir,$(1))/,$(POWER_SRAMS:=.lib) \
  $(notdir $(call power_partition_views,$(1))))

# $(1) views, $(2) folder
define power_copy_views
	mkdir -p $(2)
	for view in $(1); do \
	  sed 's/timing_type : rising_edge;/timing_type : combinational;/' $$view > $(2)/$$(basename $$view) || exit 1; \
	  if grep -q 'rising_edge' $(2)/$$(basename $$view); then echo "FAIL power: $$view keeps a rising_edge arc"; exit 1; fi; \
	done
endef

# SESSIONS
# $(1) level, $(2) output prefix, $(3) further settings. The first session finds the clock network and the port loads
# under the mode's SDC, on the views as they stand. The second computes the power.
power_network_session = POWER_LEVEL=$(1) POWER_ODB=$(call power_odb,$(1)) POWER_SDC=$(call power_sdc,$(1)) \
  POWER_TIMING_LIBERTY='$(call power_timing_liberty,$(1))' POWER_OUT=$(2) $(3) \
  openroad -exit -no_init -no_splash -threads $(POWER_THREADS) flow/power/clock_network.tcl
power_activity_settings = $(if $(call power_saif,$(1)),POWER_SAIF=$(call power_saif,$(1)) POWER_SAIF_SCOPE='$(POWER_SAIF_SCOPE_$(1))',\
  POWER_ACTIVITY=$(call power_activity,$(1)) POWER_SIGNOFF_REPORT=$(call power_report,$(1)) \
  POWER_TOLERANCE_PCT=$(POWER_TOLERANCE_PCT))
power_partition_settings = $(if $(filter cpa_top,$(1)),POWER_PARTITIONS='$(foreach level,$(POWER_PARTITIONS),\
  $(level) $(call power_dir,$(level))/$(POWER_RUN).tsv)')
power_breakdown_session = POWER_LEVEL=$(1) POWER_ODB=$(call power_odb,$(1)) POWER_SPEF=$(call power_spef,$(1)) \
  POWER_LIBERTY='$(call power_liberty,$(1))' POWER_UNITS=flow/power/$(1).units POWER_LIMITS=signoff/$(1).limits.toml \
  POWER_RUN=$(POWER_RUN) POWER_OUT=$(2) $(call power_activity_settings,$(1)) $(call power_partition_settings,$(1)) $(3) \
  openroad -exit -no_init -no_splash -threads $(POWER_THREADS) flow/power/breakdown.tcl

# A session's log stays beside its outputs and is shown only on a failure. As in the flow's place gate, an SDC
# name that matches nothing fails the run.
# $(1) command, $(2) log
define power_run
	$(1) > $(2) 2>&1 || { grep '^POWER FAIL' $(2) || tail -n 20 $(2); echo "FAIL power: see $(2)"; exit 1; }
	@if grep -E '\[WARNING STA-[0-9]+\].*not found' $(2); then echo "FAIL power: SDC names that match nothing in $(2)"; exit 1; fi
endef

# LEVELS
define power_level_rules
.PHONY: power-breakdown-$(1)
power-breakdown-$(1): $(if $(filter cpa_top,$(1)),$(addprefix power-breakdown-,$(POWER_PARTITIONS)))
	$$(call power_copy_views,$(addprefix $(POWER_KIT)/,$(POWER_SRAMS:=.lib)) $$(call power_partition_views,$(1)),$$(call power_liberty_dir,$(1)))
	mkdir -p $$(call power_dir,$(1))
	$$(call power_run,$$(call power_network_session,$(1),$$(call power_dir,$(1))/$$(POWER_RUN)),$$(call power_dir,$(1))/$$(POWER_RUN)_clock_network.log)
	$$(call power_run,$$(call power_breakdown_session,$(1),$$(call power_dir,$(1))/$$(POWER_RUN)),$$(call power_dir,$(1))/$$(POWER_RUN).log)
	@grep -E '^POWER (TOTAL|PASS)' $$(call power_dir,$(1))/$$(POWER_RUN).log
endef

$(foreach level,cpa_bank cpa_expander cpa_top,$(eval $(call power_level_rules,$(level))))

.PHONY: power-breakdown
power-breakdown: power-breakdown-cpa_top

# BAD INPUTS
# The breakdown must stop on the bank of REVISION with one input spoiled: a SPEF that isn't there, the SRAM view
# of the conflict queue left out, a mode that makes a flop drive a clock, a unit table in which two units claim the
# lookup's tags, sign-off's figure raised by 1%, the SPEF cut after 5,000 nets, and the A0 bank's sign-off report.
POWER_FAILS = $(POWER_BUILD)/fails
power_fail_prefix = $(POWER_FAILS)/$(1)/$(POWER_RUN)
# $(1) case, $(2) further settings, $(3) finding expected in the log
define power_fail_case
	mkdir -p $(POWER_FAILS)/$(1)
	cp $(POWER_FAILS)/good/$(POWER_RUN)_clock_network.txt $(POWER_FAILS)/good/$(POWER_RUN)_ports.sdc $(POWER_FAILS)/$(1)/
	! $(call power_breakdown_session,cpa_bank,$(call power_fail_prefix,$(1)),$(2)) > $(POWER_FAILS)/$(1)/session.log 2>&1
	grep -q '$(strip $(3))' $(POWER_FAILS)/$(1)/session.log || { tail -n 20 $(POWER_FAILS)/$(1)/session.log; \
	  echo "FAIL power-breakdown-fails: $(1) failed for another reason"; exit 1; }
	@echo "power breakdown: $(1) fails: $$(grep -m1 '^POWER FAIL' $(POWER_FAILS)/$(1)/session.log)"
endef

.PHONY: power-breakdown-fails
power-breakdown-fails:
	rm -rf $(POWER_FAILS)
	$(call power_copy_views,$(addprefix $(POWER_KIT)/,$(POWER_SRAMS:=.lib)),$(call power_liberty_dir,cpa_bank))
	mkdir -p $(POWER_FAILS)/good
	$(call power_run,$(call power_network_session,cpa_bank,$(POWER_FAILS)/good/$(POWER_RUN)),$(POWER_FAILS)/good/network.log)
	$(call power_fail_case,missing_spef,POWER_SPEF=$(POWER_FAILS)/absent.spef,POWER FAIL missing input $(POWER_FAILS)/absent.spef)
	$(call power_fail_case,missing_liberty,POWER_LIBERTY='$(filter-out %/fakeregfile_64x64.lib,$(call power_liberty,cpa_bank))',\
	  POWER FAIL 1 instances have no Liberty cell.*fakeregfile_64x64)
	mkdir -p $(POWER_FAILS)/flop_clock
	printf 'set sdc_mode func\nsource %s\ncreate_generated_clock -name divided -source [get_ports clk_core] -divide_by 2 [get_pins {rst_n$$_DFF_P_/QN}]\n' \
	  $(CURDIR)/constraints/cpa_bank_b0.sdc > $(POWER_FAILS)/flop_clock/divided.sdc
	$(call power_run,$(call power_network_session,cpa_bank,$(POWER_FAILS)/flop_clock/$(POWER_RUN),POWER_SDC=$(POWER_FAILS)/flop_clock/divided.sdc),$(POWER_FAILS)/flop_clock/network.log)
	! $(call power_breakdown_session,cpa_bank,$(POWER_FAILS)/flop_clock/$(POWER_RUN)) > $(POWER_FAILS)/flop_clock/session.log 2>&1
	grep -q 'POWER FAIL 1 instances are in more than one group, first {rst_n$$_DFF_P_ (registers, clock tree)}' $(POWER_FAILS)/flop_clock/session.log
	grep -q 'POWER FAIL the group rows sum to' $(POWER_FAILS)/flop_clock/session.log
	@echo "power breakdown: flop_clock fails: $$(grep -m1 '^POWER FAIL' $(POWER_FAILS)/flop_clock/session.log)"
	mkdir -p $(POWER_FAILS)/overlapping_units
	{ cat flow/power/cpa_bank.units; echo 'tags u_lookup/tag_q'; } > $(POWER_FAILS)/overlapping_units/cpa_bank.units
	$(call power_fail_case,overlapping_units,POWER_UNITS=$(POWER_FAILS)/overlapping_units/cpa_bank.units,\
	  POWER FAIL [0-9]* instances are in more than one unit)
	grep -q 'POWER FAIL the unit rows sum to' $(POWER_FAILS)/overlapping_units/session.log
	mkdir -p $(POWER_FAILS)/signoff_figure
	awk '!done && sub(/"power_mw": [0-9.]+/, "\"power_mw\": 21.29") { done = 1 } 1' $(call power_report,cpa_bank) \
	  > $(POWER_FAILS)/signoff_figure/report.json
	$(call power_fail_case,signoff_figure,POWER_SIGNOFF_REPORT=$(POWER_FAILS)/signoff_figure/report.json,\
	  from sign-off.s 21.290000 mW)
	mkdir -p $(POWER_FAILS)/cut_spef
	awk '/^\*D_NET/ { count++ } count <= 5000' $(call power_spef,cpa_bank) > $(POWER_FAILS)/cut_spef/TT.spef
	$(call power_fail_case,cut_spef,POWER_SPEF=$(POWER_FAILS)/cut_spef/TT.spef,POWER FAIL drivers with loads have no parasitics)
	$(call power_fail_case,other_database,POWER_SIGNOFF_REPORT=$(POWER_SOURCE)/signoff/cpa_bank/report.json,\
	  is of another database: none of its databases is)
	@echo "power breakdown: every bad input failed, as it must"

# SAIF
# The SAIF path on a small netlist of the kit's RVT cells, simulated by Verilator for 400 cycles: its own clock
# network and activity, and a scope that names nothing, which must fail.
POWER_SAIF_CASE := tests/cases/power_saif
POWER_SAIF_OUT = $(POWER_BUILD)/saif_case
POWER_KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
power_case_liberty = $(wildcard $(POWER_KIT)/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*)
# $(1) output prefix, $(2) scope
power_case_session = POWER_LEVEL=tiny_power POWER_ODB=$(POWER_SAIF_OUT)/tiny_power.odb POWER_SPEF=$(POWER_SAIF_OUT)/tiny_power.spef \
  POWER_LIBERTY='$(power_case_liberty)' POWER_UNITS=$(POWER_SAIF_CASE)/tiny_power.units \
  POWER_LIMITS=$(POWER_SAIF_CASE)/tiny_power.limits.toml POWER_SAIF=$(POWER_SAIF_OUT)/tiny.saif POWER_SAIF_SCOPE=$(2) \
  POWER_RUN=tiny POWER_OUT=$(1) openroad -exit -no_init -no_splash -threads $(POWER_THREADS) flow/power/breakdown.tcl
# $(1) instance, $(2) group, $(3) unit, $(4) attribution
power_case_row = awk -F '\t' '$$1 == "$(1)" && $$3 == "$(2)" && $$4 == "$(3)" && $$5 == "$(4)" { found = 1 } END { exit !found }' \
  $(POWER_SAIF_OUT)/good/tiny_instances.tsv || { echo "FAIL power-saif-case: $(1) is not in $(2), $(3) by $(4)"; exit 1; }

.PHONY: power-saif-case
power-saif-case:
	rm -rf $(POWER_SAIF_OUT)
	mkdir -p $(POWER_SAIF_OUT)/good $(POWER_SAIF_OUT)/absent_scope
	verilator --binary --timing --trace-saif -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY -j 2 \
	  --timescale 1ns/1ps --top-module tiny_power_tb -Mdir $(POWER_SAIF_OUT)/obj -o tb $(POWER_SAIF_CASE)/tiny_power_tb.sv \
	  $(POWER_SAIF_CASE)/tiny_power.v $(POWER_KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(POWER_KIT_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(POWER_KIT_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	  > $(POWER_SAIF_OUT)/verilator.log 2>&1 || { tail -n 20 $(POWER_SAIF_OUT)/verilator.log; exit 1; }
	$(POWER_SAIF_OUT)/obj/tb +saif=$(POWER_SAIF_OUT)/tiny.saif > $(POWER_SAIF_OUT)/simulation.log
	grep -q 'INSTANCE u_count_q_reg' $(POWER_SAIF_OUT)/tiny.saif
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TINY_NETLIST=$(POWER_SAIF_CASE)/tiny_power.v TINY_OUT=$(POWER_SAIF_OUT)/tiny_power \
	  openroad -exit -no_init -no_splash -threads $(POWER_THREADS) $(POWER_SAIF_CASE)/tiny_power.tcl > $(POWER_SAIF_OUT)/layout.log 2>&1 || \
	  { tail -n 20 $(POWER_SAIF_OUT)/layout.log; exit 1; }
	POWER_LEVEL=tiny_power POWER_ODB=$(POWER_SAIF_OUT)/tiny_power.odb POWER_SDC=$(POWER_SAIF_CASE)/tiny_power.sdc \
	  POWER_TIMING_LIBERTY='$(power_case_liberty)' POWER_OUT=$(POWER_SAIF_OUT)/good/tiny \
	  openroad -exit -no_init -no_splash -threads $(POWER_THREADS) flow/power/clock_network.tcl > $(POWER_SAIF_OUT)/network.log 2>&1 || \
	  { tail -n 20 $(POWER_SAIF_OUT)/network.log; exit 1; }
	cp $(POWER_SAIF_OUT)/good/tiny_clock_network.txt $(POWER_SAIF_OUT)/good/tiny_ports.sdc $(POWER_SAIF_OUT)/absent_scope/
	$(call power_case_session,$(POWER_SAIF_OUT)/good/tiny,tiny_power_tb/dut) > $(POWER_SAIF_OUT)/good/session.log 2>&1 || \
	  { tail -n 20 $(POWER_SAIF_OUT)/good/session.log; exit 1; }
	grep -E '^POWER (INFO activity|TOTAL|PASS)' $(POWER_SAIF_OUT)/good/session.log
	@$(call power_case_row,clkbuf_0_clk,clock tree,shared,none)
	@$(call power_case_row,u_count_u_icg,clock gates,count,name)
	@$(call power_case_row,u_flag_flag_reg$$_DFF_P_,registers,flag,name)
	@$(call power_case_row,input1,combinational logic,count,loads)
	@$(call power_case_row,hold1,combinational logic,flag,loads)
	@$(call power_case_row,output2,combinational logic,flag,drivers)
	awk -F '\t' '$$1 == "part" && $$2 == "hold buffers" && $$3 == 1 { found = 1 } END { exit !found }' $(POWER_SAIF_OUT)/good/tiny.tsv
	! $(call power_case_session,$(POWER_SAIF_OUT)/absent_scope/tiny,tiny_power_tb/absent) > $(POWER_SAIF_OUT)/absent_scope/session.log 2>&1
	grep -q 'POWER FAIL only 0.00% of the pins take their activity from the source' $(POWER_SAIF_OUT)/absent_scope/session.log
	@echo "power saif case: the SAIF run passed and a scope that names nothing failed, as it must"
