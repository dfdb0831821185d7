FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 6
FLOW_BUILD := build/flow

# The platform's list plus DFFHQx4, which has no scan twin. It must go on make's command line, because the
# platform sets DONT_USE_CELLS unconditionally.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis maps without SLVT, so that only timing repair spends the SLVT share.
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

.PHONY: all FORCE
all: bank-place expander-place

include model/model.mk
# The stepping that the flow rules build (flow/c0.mk runs them with STEPPING=C0 into a folder of its own).
STEPPING := A0
include flow/c0/settings.mk
include flow/d0/settings.mk
# Level settings of the ECO stage (ECO_ARGS_<level>), which also enter that level's ECO stamp.
include $(wildcard flow/*/eco.mk)

# ORFS
# Each call runs its steps in order (-j1): the do- targets have no prerequisites of their own, so a parallel make
# would start them together.
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/$(1) NUM_CORES=$(call level_cores,$(1)) $(call stepping_args,$(1)) \
  $(if $(wildcard flow/$(1)/route_pre.tcl),PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/$(1)/route_pre.tcl)
# A stepping may pin a level's thread count of its own (LEVEL_CORES_<level>); results repeat at a fixed count.
level_cores = $(or $(LEVEL_CORES_$(1)),$(NUM_CORES))
results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
logs = $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/base
reports = $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/base

# CONTENT STAMPS
# Each stage reruns when the hash of its inputs changes, never on file dates: the checkout is laid anew for
# every session. A hash file is rewritten only when its content changes, and the stage depends on it.
# Temporary files carry the shell's PID, since two make runs may stamp the same shared hash at once.
define write_hash
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.sums.$$$$ || { echo "FAIL: an input of $@ is missing"; rm -f $@.sums.$$$$; exit 1; }; \
	  sha256sum < $@.sums.$$$$ | cut -d ' ' -f 1 > $@.new.$$$$ && rm $@.sums.$$$$ && \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "inputs of $@ changed"; fi
endef

level_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
SYNTH_COMMON := flow/common.mk
FLOORPLAN_COMMON := flow/common/rc.tcl flow/common/floorplan.tcl flow/common/scan_swap.tcl \
  flow/common/supply_connect.tcl
PLACE_COMMON := flow/common/regions.tcl flow/common/fences_lift.tcl flow/common/scan_stitch.tcl flow/common/check_place.tcl flow/common/report_place.tcl \
  flow/common/report_cells.tcl flow/report_loops.tcl
CTS_COMMON := flow/common/cts_pre.tcl flow/common/cts_post.tcl
ROUTE_COMMON := flow/common/route_pre.tcl

# PARTITION SYNTHESIS
define partition_synth_rules
hash_synth_$(1) := $(call level_files,$(1)) $(SYNTH_COMMON) flow/$(1)/config.mk constraints/$(1).sdc \
  $(call stepping_synth_inputs,$(1))

$(FLOW_BUILD)/$(1)/synth.hash: FORCE
	$$(call write_hash,$$(hash_synth_$(1)))

$(FLOW_BUILD)/$(1)/synth.done: $(FLOW_BUILD)/$(1)/synth.hash
	$$(call orfs,$(1)) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth
	CENSUS_ODB=$(call results,$(1))/1_synth.odb openroad -exit -no_splash flow/common/report_cells.tcl \
	  | grep '^census' | tee $(call reports,$(1))/synth_census.txt
	touch $$@
endef

# Single-cycle loop units, as fenced by each partition's regions.tcl: name and instance pattern.
LOOPS_cpa_bank := lookup u_lookup/* drain u_drain/* fp32_add u_combine/u_accumulate/*
LOOPS_cpa_expander := lane_pick_0 g_lane?0?.u_lane/* lane_pick_1 g_lane?1?.u_lane/* lane_pick_2 g_lane?2?.u_lane/* \
  lane_pick_3 g_lane?3?.u_lane/*

# Inputs that the SDC bounds by set_max_delay alone, which the placement gate accepts without an input delay.
ASYNC_INPUTS_cpa_top := rst_core_n rst_ahb_n

# LEVELS
# $(1) module, $(2) short name for the targets, $(3) power grid script, $(4) further floorplan inputs, $(5) flow
# steps ahead of the floorplan, $(6) further finishing inputs. hash_<stage>_<module> lists what each stage's hash
# adds to the hash of the stage before it, which make hooks-check compares with the flow's hooks.
define level_rules
hash_floorplan_$(1) := $(FLOORPLAN_COMMON) $(3) $(wildcard flow/$(1)/macros.tcl) $(4)
hash_place_$(1) := $(PLACE_COMMON) $(wildcard flow/$(1)/pins.tcl flow/$(1)/regions.tcl flow/$(1)/blockage_lift.tcl) \
  $(call stepping_place_inputs,$(1))
hash_cts_$(1) := $(CTS_COMMON) $(wildcard flow/$(1)/cts_pre.tcl) $(call stepping_cts_inputs,$(1))
hash_grt_$(1) := $(ROUTE_COMMON) $(wildcard flow/$(1)/route_pre.tcl)
hash_route_$(1) :=
hash_eco_$(1) := flow/common/eco.tcl flow/common/clock_balance.tcl flow/common/eco_procs.tcl $(wildcard flow/$(1)/eco.mk)
hash_final_$(1) := $(wildcard flow/$(1)/final_pre.tcl) $(6)
hash_views_$(1) := flow/common/views.tcl

$(FLOW_BUILD)/$(1)/floorplan.hash: $(FLOW_BUILD)/$(1)/synth.hash FORCE
	$$(call write_hash,$(FLOW_BUILD)/$(1)/synth.hash $$(hash_floorplan_$(1)))

$(FLOW_BUILD)/$(1)/floorplan.done: $(FLOW_BUILD)/$(1)/floorplan.hash $(FLOW_BUILD)/$(1)/synth.done
	$$(call orfs,$(1)) DONT_USE_CELLS='$(DONT_USE)' $(5) do-floorplan
	touch $$@

$(FLOW_BUILD)/$(1)/place.hash: $(FLOW_BUILD)/$(1)/floorplan.hash FORCE
	$$(call write_hash,$(FLOW_BUILD)/$(1)/floorplan.hash $$(hash_place_$(1)))

# Global and detailed placement, timing repair, then the gate: check_place.tcl, and no SDC name that matched
# nothing in any log of the level.
$(FLOW_BUILD)/$(1)/place.done: $(FLOW_BUILD)/$(1)/place.hash $(FLOW_BUILD)/$(1)/floorplan.done
	$$(call orfs,$(1)) DONT_USE_CELLS='$(DONT_USE)' do-place do-3_6_place_repair_timing
	cp $(call results,$(1))/3_6_place_repair_timing.odb $(call results,$(1))/3_place.odb
	$$(call orfs,$(1)) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/common/check_place.tcl \
	  RUN_LOG_NAME_STEM=3_7_check_place ASYNC_INPUTS='$(ASYNC_INPUTS_$(1))'
	@if grep -HE '\[WARNING STA-0[0-9]{3}\].*not found' $(call logs,$(1))/*.log; then \
	  echo "FAIL: $(1) has SDC names that match nothing"; exit 1; fi
	$$(call orfs,$(1)) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/common/report_place.tcl \
	  RUN_LOG_NAME_STEM=3_8_report_place
	CENSUS_ODB=$(call results,$(1))/3_place.odb openroad -exit -no_splash flow/common/report_cells.tcl \
	  | grep '^census' | tee $(call reports,$(1))/place_census.txt
	$(if $(LOOPS_$(1)),LOOPS='$(LOOPS_$(1))' ODB=$(call results,$(1))/3_place.odb \
	  openroad -exit -no_init -no_splash flow/report_loops.tcl | grep '^loop' | tee $(call reports,$(1))/loops.txt)
	touch $$@

$(FLOW_BUILD)/$(1)/cts.hash: $(FLOW_BUILD)/$(1)/place.hash FORCE
	$$(call write_hash,$(FLOW_BUILD)/$(1)/place.hash $$(hash_cts_$(1)))

$(FLOW_BUILD)/$(1)/cts.done: $(FLOW_BUILD)/$(1)/cts.hash $(FLOW_BUILD)/$(1)/place.done
	$$(call orfs,$(1)) DONT_USE_CELLS='$(DONT_USE)' do-cts
	touch $$@

$(FLOW_BUILD)/$(1)/grt.hash: $(FLOW_BUILD)/$(1)/cts.hash FORCE
	$$(call write_hash,$(FLOW_BUILD)/$(1)/cts.hash $$(hash_grt_$(1)))

$(FLOW_BUILD)/$(1)/grt.done: $(FLOW_BUILD)/$(1)/grt.hash $(FLOW_BUILD)/$(1)/cts.done
	$$(call orfs,$(1)) DONT_USE_CELLS='$(DONT_USE)' do-grt
	touch $$@

$(FLOW_BUILD)/$(1)/route.hash: $(FLOW_BUILD)/$(1)/grt.hash FORCE
	$$(call write_hash,$(FLOW_BUILD)/$(1)/grt.hash $$(hash_route_$(1)))

$(FLOW_BUILD)/$(1)/route.done: $(FLOW_BUILD)/$(1)/route.hash $(FLOW_BUILD)/$(1)/grt.done
	$$(call orfs,$(1)) DONT_USE_CELLS='$(DONT_USE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $$@

# ECO on the routed database: the last slew, setup and hold misses on extracted parasitics, and the touched nets
# routed again. Its database replaces 5_route.odb, which the finishing stage reads.
$(FLOW_BUILD)/$(1)/eco.hash: $(FLOW_BUILD)/$(1)/route.hash FORCE
	$$(call write_hash,$(FLOW_BUILD)/$(1)/route.hash $$(hash_eco_$(1)))

$(FLOW_BUILD)/$(1)/eco.done: $(FLOW_BUILD)/$(1)/eco.hash $(FLOW_BUILD)/$(1)/route.done
	rm -f $(call results,$(1))/5_4_eco.odb
	$$(call orfs,$(1)) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco $(ECO_ARGS_$(1))
	cp $(call results,$(1))/5_4_eco.odb $(call results,$(1))/5_route.odb
	touch $$@

# Fill, the final database and report, and the GDS. C0 finishes after a last ECO among the routed wires
# (stepping_last_eco, flow/c0.mk).
$(FLOW_BUILD)/$(1)/final.hash: $(FLOW_BUILD)/$(1)/$(stepping_last_eco).hash FORCE
	$$(call write_hash,$(FLOW_BUILD)/$(1)/$(stepping_last_eco).hash $$(hash_final_$(1)))

$(FLOW_BUILD)/$(1)/final.done: $(FLOW_BUILD)/$(1)/final.hash $(FLOW_BUILD)/$(1)/$(stepping_last_eco).done
	$$(call orfs,$(1)) DONT_USE_CELLS='$(DONT_USE)' do-finish do-gds
	touch $$@

# Timing views one corner a session, so that no corner's delays leak into another's view, then the LEF.
$(FLOW_BUILD)/$(1)/views.hash: $(FLOW_BUILD)/$(1)/final.hash FORCE
	$$(call write_hash,$(FLOW_BUILD)/$(1)/final.hash $$(hash_views_$(1)))

$(FLOW_BUILD)/$(1)/views.done: $(FLOW_BUILD)/$(1)/views.hash $(FLOW_BUILD)/$(1)/final.done
	for corner in slow typical fast; do \
	  $$(call orfs,$(1)) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
	    CORNERS=$$$$corner VIEW_SOURCE=6_final RUN_LOG_NAME_STEM=7_views_$$$$corner \
	    TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $$$$(ADDITIONAL_LIBS)' || exit 1; \
	done
	touch $$@

.PHONY: $(2)-synth $(2)-floorplan $(2)-place $(2)-place-check $(2)-clean $(2)-synth-netlist $(2)-gp-odb
.PHONY: $(2)-cts $(2)-grt $(2)-route $(2)-eco $(2)-final $(2)-views
$(2)-synth: $(FLOW_BUILD)/$(1)/synth.done
$(2)-floorplan: $(FLOW_BUILD)/$(1)/floorplan.done
$(2)-place: $(FLOW_BUILD)/$(1)/place.done
$(2)-place-check: $(2)-place
$(2)-cts: $(FLOW_BUILD)/$(1)/cts.done
$(2)-grt: $(FLOW_BUILD)/$(1)/grt.done
$(2)-route: $(FLOW_BUILD)/$(1)/route.done
$(2)-eco: $(FLOW_BUILD)/$(1)/eco.done
$(2)-final: $(FLOW_BUILD)/$(1)/final.done
$(2)-views: $(FLOW_BUILD)/$(1)/views.done

# Paths for the early sign-off run, printed after the stage is built.
$(2)-synth-netlist: $(FLOW_BUILD)/$(1)/synth.done
	@echo $(call results,$(1))/1_2_yosys.v
$(2)-gp-odb: $(FLOW_BUILD)/$(1)/place.done
	@echo $(call results,$(1))/3_place.odb
$(2)-clean:
	rm -rf $(FLOW_BUILD)/$(1)
endef

$(eval $(call partition_synth_rules,cpa_bank))
$(eval $(call partition_synth_rules,cpa_expander))
$(eval $(call level_rules,cpa_bank,bank,flow/common/pdn_partition.tcl))
$(eval $(call level_rules,cpa_expander,expander,flow/common/pdn_partition.tcl))

# TOP
# The partitions are black boxes in the top's netlist. Linking it into a database, and every later stage, needs
# their views: the LEF abstract and a Liberty file a corner, written from the routed partitions.
VIEWS := $(FLOW_BUILD)/views
# The abstracts and timing views feed the top from its floorplan on; the partitions' GDS only its GDS merge.
VIEW_FILES := $(foreach level,cpa_bank cpa_expander,$(VIEWS)/$(level).lef \
  $(foreach corner,slow typical fast,$(VIEWS)/$(level)_$(corner).lib $(VIEWS)/$(level)_$(corner).arrival))
VIEW_GDS_FILES := $(foreach level,cpa_bank cpa_expander,$(VIEWS)/$(level).gds)

$(VIEWS)/views.done: $(FLOW_BUILD)/cpa_bank/views.done $(FLOW_BUILD)/cpa_expander/views.done
	mkdir -p $(VIEWS)
	for level in cpa_bank cpa_expander; do \
	  cp $(FLOW_BUILD)/$$level/results/asap7/$$level/base/$$level.lef $(VIEWS)/ && \
	  cp $(FLOW_BUILD)/$$level/results/asap7/$$level/base/$${level}_*.lib $(VIEWS)/ && \
	  cp $(FLOW_BUILD)/$$level/results/asap7/$$level/base/$${level}_*.arrival $(VIEWS)/ && \
	  cp $(FLOW_BUILD)/$$level/results/asap7/$$level/base/6_final.gds $(VIEWS)/$$level.gds || exit 1; \
	done
	touch $@

$(VIEWS)/views.hash: $(VIEWS)/views.done FORCE
	$(call write_hash,$(VIEW_FILES))

$(VIEWS)/views_gds.hash: $(VIEWS)/views.done FORCE
	$(call write_hash,$(VIEW_GDS_FILES))

$(FLOW_BUILD)/cpa_top/final.hash: $(VIEWS)/views_gds.hash

hash_synth_cpa_top := $(call level_files,cpa_top) $(SYNTH_COMMON) flow/cpa_top/config.mk \
  flow/cpa_top/synth_canonicalize.tcl constraints/cpa_top.sdc $(call stepping_synth_inputs,cpa_top)

$(FLOW_BUILD)/cpa_top/synth.hash: FORCE
	$(call write_hash,$(hash_synth_cpa_top))

$(FLOW_BUILD)/cpa_top/synth.done: $(FLOW_BUILD)/cpa_top/synth.hash
	$(call orfs,cpa_top) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys
	touch $@

# Each hash is rewritten only when its content changes, so the top reruns only for new abstracts or timing views.
$(FLOW_BUILD)/cpa_top/floorplan.hash: $(VIEWS)/views.hash
$(FLOW_BUILD)/cpa_top/floorplan.done: $(VIEWS)/views.hash
$(eval $(call level_rules,cpa_top,top,flow/cpa_top/pdn.tcl,$(VIEWS)/views.hash flow/cpa_top/tapcell.tcl,do-1_synth,\
  $(VIEWS)/views_gds.hash))

.PHONY: partition-views
partition-views: $(VIEWS)/views.done

.PHONY: clean
clean:
	rm -rf $(FLOW_BUILD)

# FUNCTION
.PHONY: bench unit regress
bench:
	signoff run signoff/cpa_top.toml --only lock,design,bench --out build/signoff/bench

UNIT_FLAGS = --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
  $(UNIT_DEFINES)
UNIT_BUILD = build/unit
KIT_SEQ = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The benches run as A0 and B0 build them, then once more in a folder of their own with the C0 stepping's fine
# clock gates.
unit:
	mkdir -p $(UNIT_BUILD)
	verilator $(UNIT_FLAGS) --unroll-count 1 --unroll-stmts 1 --top-module cpa_bank_combine_tb -Mdir $(UNIT_BUILD)/combine \
	  -o tb rtl/cpa_pkg.sv rtl/cpa_fp32_*.sv rtl/cpa_bank_combine_integer.sv rtl/cpa_bank_combine.sv tb/unit/cpa_bank_combine_tb.sv
	$(UNIT_BUILD)/combine/tb | grep -q "^BENCH PASS"
	verilator $(UNIT_FLAGS) --top-module cpa_bank_tb -Mdir $(UNIT_BUILD)/bank -o tb rtl/cpa_pkg.sv rtl/cpa_operand_ram.sv \
	  rtl/cpa_conflict_ram.sv rtl/cpa_clock_gate.sv rtl/cpa_bank*.sv rtl/cpa_fp32_*.sv model/ram/fakeregfile_32x46.sv \
	  model/ram/fakeregfile_64x64.sv $(KIT_SEQ) tb/unit/cpa_bank_tb.sv
	$(UNIT_BUILD)/bank/tb | grep -q "^BENCH PASS"
	verilator $(UNIT_FLAGS) --x-assign unique --x-initial unique --top-module cpa_expander_tb -Mdir $(UNIT_BUILD)/expander -o tb \
	  rtl/cpa_pkg.sv rtl/cpa_rate_ram.sv rtl/cpa_footprint_ram.sv rtl/cpa_clock_gate.sv rtl/cpa_expander*.sv \
	  model/ram/fakeram7_256x32.sv model/ram/fakeregfile_128x64.sv $(KIT_SEQ) tb/unit/cpa_expander_tb.sv
	$(UNIT_BUILD)/expander/tb +verilator+rand+reset+2 | grep -q "^BENCH PASS"
	verilator $(UNIT_FLAGS) --top-module cpa_top_units_tb -Mdir $(UNIT_BUILD)/top -o tb rtl/cpa_pkg.sv rtl/cpa_clock_gate.sv \
	  rtl/cpa_sync.sv rtl/cpa_reset_sync.sv rtl/cpa_ingress.sv rtl/cpa_egress.sv rtl/cpa_ahb_regs.sv rtl/cpa_config_xfer.sv \
	  rtl/cpa_stat_xfer.sv $(KIT_SEQ) tb/unit/cpa_top_units_tb.sv
	$(UNIT_BUILD)/top/tb | grep -q "^BENCH PASS"
	verilator $(UNIT_FLAGS) --top-module cpa_top_statistics_tb -Mdir $(UNIT_BUILD)/statistics -o tb $(call level_files,cpa_top) \
	  model/ram/*.sv $(KIT_SEQ) tb/unit/cpa_top_statistics_tb.sv
	$(UNIT_BUILD)/statistics/tb | grep -q "^BENCH PASS"
	$(MAKE) --no-print-directory regress-variant UNIT_DEFINES='$(UNIT_DEFINES)' UNIT_BUILD=$(UNIT_BUILD)
	$(if $(UNIT_DEFINES),,$(MAKE) --no-print-directory unit UNIT_DEFINES=-DCPA_FINE_CLOCK_GATES UNIT_BUILD=$(UNIT_BUILD)/c0)

# Regression runs of the whole unit at its ports, built from the top-level bench's file list. Each run starts once
# from all-zero flops and memories, and once from each state that REGRESS_STATE_SEEDS draws, since the design must
# work from any power-up state. Every run is printed, and the target fails after the last one if any failed.
REGRESS_TESTS := config_spp config_pitch config_reset combine_ten combine_stream combine_store combine_full_count \
  join_wait_other_address hot_after_block hot_after_block_turns hot_random_after_block \
  hot_random_classes_after_block hot_random_four_banks hot_turns_new_words hot_turns_new_words_more \
  hot_random_new_words hot_three_words_new_words one_bank_requests one_bank_random_anchors square_random_anchors \
  statistics_stall statistics_stall_rate fadd_threshold fadd_double ahb_reset_write
# Listed misses: runs that fail on the current RTL. They still run, and a miss that passes fails the target until it
# is moved to the list above.
REGRESS_MISSES :=
REGRESS_STATE_SEEDS := 1 2 3 4
REGRESS_FILES = $(call level_files,cpa_top)

regress:
	status=0; \
	$(MAKE) --no-print-directory regress-variant UNIT_DEFINES='$(UNIT_DEFINES)' UNIT_BUILD=$(UNIT_BUILD) || status=1; \
	$(if $(UNIT_DEFINES),,$(MAKE) --no-print-directory regress-variant UNIT_DEFINES=-DCPA_FINE_CLOCK_GATES \
	  UNIT_BUILD=$(UNIT_BUILD)/c0 || status=1;) \
	exit $$status

.PHONY: regress-variant
regress-variant:
	mkdir -p $(UNIT_BUILD)/regress
	verilator $(UNIT_FLAGS) --x-initial unique --top-module cpa_top_regress_tb -Mdir $(UNIT_BUILD)/regress -o tb \
	  $(REGRESS_FILES) model/ram/*.sv $(KIT_SEQ) model/cpa_ref_pkg.sv tb/unit/cpa_top_regress_tb.sv
	@failed=""; for test in $(REGRESS_TESTS); do for state in zero $(REGRESS_STATE_SEEDS); do \
	  if [ $$state = zero ]; then name=$$test; start=""; \
	  else name=$$test.state$$state; start="+verilator+rand+reset+2 +verilator+seed+$$state"; fi; \
	  $(UNIT_BUILD)/regress/tb +test=$$test $$start > $(UNIT_BUILD)/regress/$$name.log 2>&1; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)|^%Error" $(UNIT_BUILD)/regress/$$name.log | tail -n 1); \
	  echo "$$test, $$([ $$state = zero ] && echo zero state || echo state seed $$state): $${verdict:-no verdict}"; \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -qE "^BENCH FAIL|^%Error" $(UNIT_BUILD)/regress/$$name.log; then \
	    failed="$$failed $$name"; fi; \
	done; done; \
	for test in $(REGRESS_MISSES); do \
	  $(UNIT_BUILD)/regress/tb +test=$$test > $(UNIT_BUILD)/regress/$$test.log 2>&1; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)|^%Error" $(UNIT_BUILD)/regress/$$test.log | tail -n 1); \
	  echo "$$test, zero state, listed miss: $${verdict:-no verdict}"; \
	  case "$$verdict" in "BENCH FAIL"*) ;; *) failed="$$failed $$test(listed-miss-did-not-fail)";; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "regress failed:$$failed"; exit 1; fi

# The bad input is a copy of the bank whose stage C1 never loads its pipe bit, so that the bit keeps its power-up
# value. From zero it lets a pipe operation write the RAM row of a free entry, which nothing reads before the row's
# next allocation writes it, so only a run from a state that sets the bit can show it: no write then reaches the
# operand RAM, and the drains carry its power-up words.
.PHONY: regress-fails
regress-fails:
	mkdir -p build/bad_input/regress
	sed 's/^    c1_pipe_q <= r_pipe_q;$$/    ;/' rtl/cpa_bank.sv > build/bad_input/regress/cpa_bank.sv
	! cmp -s rtl/cpa_bank.sv build/bad_input/regress/cpa_bank.sv
	! $(MAKE) --no-print-directory regress-variant UNIT_DEFINES=-DCPA_FINE_CLOCK_GATES UNIT_BUILD=build/bad_input/regress \
	  REGRESS_TESTS=combine_ten REGRESS_FILES='$(patsubst rtl/cpa_bank.sv,build/bad_input/regress/cpa_bank.sv,$(call level_files,cpa_top))' \
	  > build/bad_input/regress/run.log 2>&1
	grep -qx 'combine_ten, zero state: BENCH PASS' build/bad_input/regress/run.log
	grep -qE '^combine_ten, state seed [0-9]+: BENCH FAIL slice 0 address 00000004' build/bad_input/regress/run.log
	grep -E '^combine_ten, ' build/bad_input/regress/run.log
	@echo "regression failed on the bad input from a drawn state, as it must"

# FLOORPLAN AND SCAN TARGETS
# The check runs on each placed partition, and must fail on the bad input that tests/cases makes from the bank.
.PHONY: bank-floorplan-check expander-floorplan-check floorplan-check-fails
# Listed misses of each level and stepping: targets that the layout misses, printed as MISS by the check. D0 keeps
# B0's outline, whose die areas the sign-off goals hold, and its partitions hold more logic than the first
# implementation for which the specification gives the starting utilizations: the bank's read-port credits,
# pipeline path and kept writes, and the expander's eight-request lane buffer. Their cells fill 58.0% and 56.3% of
# the free core at the floorplan and 62.7% and 60.8% once placed (run 067), over the allowance of 8 points.
FLOORPLAN_MISSES_cpa_bank_D0 := utilization
FLOORPLAN_MISSES_cpa_expander_D0 := utilization

bank-floorplan-check: $(FLOW_BUILD)/cpa_bank/place.done
	LEVEL=cpa_bank ODB=$(call results,cpa_bank)/3_place.odb FLOW_CONFIG=flow/cpa_bank/config.mk \
	  LISTED_MISSES='$(FLOORPLAN_MISSES_cpa_bank_$(STEPPING))' openroad -exit -no_init -no_splash flow/check_floorplan.tcl

expander-floorplan-check: $(FLOW_BUILD)/cpa_expander/place.done
	LEVEL=cpa_expander ODB=$(call results,cpa_expander)/3_place.odb FLOW_CONFIG=flow/cpa_expander/config.mk \
	  LISTED_MISSES='$(FLOORPLAN_MISSES_cpa_expander_$(STEPPING))' openroad -exit -no_init -no_splash \
	  flow/check_floorplan.tcl

floorplan-check-fails: $(FLOW_BUILD)/cpa_bank/place.done
	mkdir -p build/bad_input
	ODB=$(call results,cpa_bank)/3_place.odb OUT=$(CURDIR)/build/bad_input/bank.odb \
	  openroad -exit -no_init -no_splash tests/cases/floorplan_bad_input.tcl
	sed 's/^export MAX_ROUTING_LAYER = M6/export MAX_ROUTING_LAYER = M7/' flow/cpa_bank/config.mk > build/bad_input/config.mk
	! LEVEL=cpa_bank ODB=build/bad_input/bank.odb FLOW_CONFIG=build/bad_input/config.mk \
	  openroad -exit -no_init -no_splash flow/check_floorplan.tcl > build/bad_input/check.log 2>&1
	grep -q 'FAIL top routing layer M7' build/bad_input/check.log
	grep -q 'orientation R180' build/bad_input/check.log
	grep -q 'l2_data\[5\] is on the west edge' build/bad_input/check.log
	ODB=$(call results,cpa_bank)/3_place.odb OUT=$(CURDIR)/build/bad_input/bank_thinned.odb \
	  openroad -exit -no_init -no_splash tests/cases/floorplan_thinned.tcl
	! LEVEL=cpa_bank ODB=build/bad_input/bank_thinned.odb FLOW_CONFIG=flow/cpa_bank/config.mk LISTED_MISSES=utilization \
	  openroad -exit -no_init -no_splash flow/check_floorplan.tcl > build/bad_input/check_listed.log 2>&1
	grep -q '^FAIL utilization 54.0% .*is a listed miss' build/bad_input/check_listed.log
	$(if $(FLOORPLAN_MISSES_cpa_bank_$(STEPPING)),! LEVEL=cpa_bank ODB=$(call results,cpa_bank)/3_place.odb \
	  FLOW_CONFIG=flow/cpa_bank/config.mk LISTED_MISSES= openroad -exit -no_init -no_splash flow/check_floorplan.tcl \
	  > build/bad_input/check_unlisted.log 2>&1)
	$(if $(FLOORPLAN_MISSES_cpa_bank_$(STEPPING)),grep -q '^FAIL utilization' build/bad_input/check_unlisted.log)
	@echo "floorplan check failed on the bad input, as it must"

include flow/pictures.mk
include flow/targets.mk
include tb/scan/scan.mk tb/xreset/xreset.mk tb/power/power.mk
include flow/flat.mk flow/signoff.mk flow/handoff.mk
include flow/b0.mk flow/c0.mk flow/c0/spares.mk flow/c1.mk flow/d0.mk
include flow/power/power.mk

# STAGE INPUTS
# Every script that a level's flow configuration hooks into a stage, and every file that such a script sources,
# must enter the hash of that stage or of one before it. The second target drops final_pre.tcl from the top's
# lists, which the check must report.
HASH_STAGES := synth floorplan place cts grt route eco final views

.PHONY: hash-inputs hooks-check hooks-check-fails
hash-inputs:
	@$(foreach level,cpa_bank cpa_expander cpa_top,$(foreach stage,$(HASH_STAGES),\
	  echo "$(level) $(stage) $(hash_$(stage)_$(level))";))

hooks-check:
	python3 flow/check_hooks.py

hooks-check-fails:
	mkdir -p build/bad_input
	! python3 flow/check_hooks.py --drop flow/cpa_top/final_pre.tcl > build/bad_input/hooks.log 2>&1
	cat build/bad_input/hooks.log
	grep -q '^HOOKS FAIL cpa_top PRE_FINAL_REPORT_TCL flow/cpa_top/final_pre.tcl' build/bad_input/hooks.log
	@echo "hook check failed on the bad input, as it must"
