# B0 STEPPING
# A timing ECO on each level's routed and signed-off A0 database, under the B0 constraints (constraints/*_b0*.sdc:
# 10 ps of hold uncertainty and 110 ps on signal nets). The netlist stays A0's apart from sizes and buffers, so
# B0 needs no RTL or test change and there is no patch for it. The A0 flow's results are only read: every B0 file
# is written under build/b0.
B0_BUILD := build/b0
B0_VIEWS := $(B0_BUILD)/views
B0_LIBERTY := $(B0_BUILD)/liberty

include flow/b0/settings.mk

b0_start = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/6_final.odb
b0_start_spef = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/6_final.spef
b0_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$(B0_BUILD)/$(1) RESULTS_DIR=$(CURDIR)/$(B0_BUILD)/$(1) LOG_DIR=$(CURDIR)/$(B0_BUILD)/$(1)/logs \
  REPORTS_DIR=$(CURDIR)/$(B0_BUILD)/$(1)/reports OBJECTS_DIR=$(CURDIR)/$(B0_BUILD)/$(1)/objects NUM_CORES=$(B0_CORES) \
  FLOW_SDC=$(CURDIR)/constraints/$(1)_b0.sdc DONT_USE_CELLS='$(DONT_USE)' $(B0_VIEWS_$(1))

# The top reads the partitions' B0 views.
B0_VIEWS_cpa_top := PARTITION_VIEWS=$(CURDIR)/$(B0_VIEWS)

# CLOCK GATE ARCS
# Sign-off times the registers behind a clock gate in shift, where test_mode holds the gate's SE at 1. The B0
# reports read the kit's sequential Liberty with the condition on the gates' clock arcs dropped, so that they
# time those registers too.
B0_SEQUENTIAL := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(B0_LIBERTY)/liberty.hash: FORCE
	$(call write_hash,flow/b0/clock_gate_arcs.awk $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,$(B0_SEQUENTIAL)))

$(B0_LIBERTY)/liberty.done: $(B0_LIBERTY)/liberty.hash
	for file in $(B0_SEQUENTIAL); do \
	  awk -f flow/b0/clock_gate_arcs.awk $(FLOW_HOME)/platforms/asap7/lib/NLDM/$$file > $(B0_LIBERTY)/$$file || exit 1; \
	done
	touch $@

# REPORTS
# Each mode at each sign-off corner in a session of its own, as sign-off times them. $(1) level, $(2) database,
# $(3) its SPEF, $(4) output folder, $(5) the partitions' views for the top. Liberty lists come from the level's
# flow settings, with the sequential files swapped for the copies above. Hold endpoints are listed up to 5 ps of
# B0 slack, which is 10 ps under the A0 uncertainty.
b0_list = $$($(MAKE) --no-print-directory -s -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$(B0_BUILD)/$(1) $(if $(3),PARTITION_VIEWS=$(3)) print-$(2) | sed -n 's/^$(2): //p' \
  | sed 's|[^ ]*/\(asap7sc7p5t_SEQ_[^ ]*\)|$(CURDIR)/$(B0_LIBERTY)/\1|g')
b0_typical_views = $(if $(filter cpa_top,$(1)),$(2)/cpa_bank_typical.lib $(2)/cpa_expander_typical.lib)

define b0_report
	mkdir -p $(4)
	rm -f $(4)/summary.txt
	for corner in SS TT FF; do \
	  case $$corner in \
	    SS) libs="$(call b0_list,$(1),SLOW_LIB_FILES,$(5))";; \
	    TT) libs="$(call b0_list,$(1),TC_NLDM_LIB_FILES,$(5)) $(call b0_list,$(1),ADDITIONAL_LIBS,$(5)) \
	      $(call b0_typical_views,$(1),$(5))";; \
	    FF) libs="$(call b0_list,$(1),FAST_LIB_FILES,$(5))";; \
	  esac; \
	  for mode in func shift; do \
	    ODB=$(2) SPEF=$(3) SDC=constraints/$(1)_b0_$$mode.sdc LIBS="$$libs" MODE=$$mode CORNER=$$corner \
	      SLEW_LIMIT_PS=$(B0_SLEW_LIMIT_PS) SLEW_MARGIN=$(B0_SLEW_MARGIN) HOLD_MARGIN_PS=5 \
	      OUT_PREFIX=$(4)/$${mode}_$$corner openroad -exit -no_init -no_splash flow/b0/report.tcl \
	      > $(4)/$${mode}_$$corner.log 2>&1 || { tail -5 $(4)/$${mode}_$$corner.log; exit 1; }; \
	    grep '^B0 REPORT' $(4)/$${mode}_$$corner.log | tee -a $(4)/summary.txt; \
	  done; \
	done
endef

# The A0 databases under the B0 constraints, for the budget.
.PHONY: b0-budget
b0-budget: $(B0_LIBERTY)/liberty.done
	$(call b0_report,cpa_bank,$(call b0_start,cpa_bank),$(call b0_start_spef,cpa_bank),$(B0_BUILD)/budget/cpa_bank,)
	$(call b0_report,cpa_expander,$(call b0_start,cpa_expander),$(call b0_start_spef,cpa_expander),$(B0_BUILD)/budget/cpa_expander,)
	$(call b0_report,cpa_top,$(call b0_start,cpa_top),$(call b0_start_spef,cpa_top),$(B0_BUILD)/budget/cpa_top,$(CURDIR)/$(VIEWS))

# ROUTING AFTER AN ECO
# Up to three attempts, while the router names pins without access point. $(1) the ORFS call, $(2) route script,
# $(3) log name stem, $(4) file of the named pins.
define eco_route_attempts
	for attempt in 1 2 3; do \
	  named=$$$$(cat $(4) 2>/dev/null | wc -l); \
	  $(1) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3)_$$$$attempt B0_REROUTE_FILE=$(4) && break; \
	  test $$$$attempt -lt 3 && test $$$$(cat $(4) 2>/dev/null | wc -l) -gt $$$$named || exit 1; \
	done
endef

# LEVELS
# $(1) module, $(2) short name, $(3) further inputs of the ECO stamp.
define b0_rules
$(B0_BUILD)/$(1)/eco.hash: FORCE
	$$(call write_hash,$(call b0_start,$(1)) $(call b0_start_spef,$(1)) flow/b0/eco.tcl flow/common/eco_procs.tcl flow/b0/settings.mk constraints/$(1).sdc constraints/$(1)_b0.sdc $(3))

# The start is a copy, so that the A0 database is only read, with the A0 flow's extraction of it. The scripts
# run from copies, since the tool reads them as it goes.
$(B0_BUILD)/$(1)/eco.done: $(B0_BUILD)/$(1)/eco.hash
	rm -rf $(B0_BUILD)/$(1)/logs $(B0_BUILD)/$(1)/reports $(B0_BUILD)/$(1)/objects $(B0_BUILD)/$(1)/*.odb $(B0_BUILD)/$(1)/*.spef $(B0_BUILD)/$(1)/*.done
	mkdir -p $(B0_BUILD)/$(1)
	cp $(call b0_start,$(1)) $(B0_BUILD)/$(1)/a0_final.odb
	cp $(call b0_start_spef,$(1)) $(B0_BUILD)/$(1)/b0_before.spef
	cp flow/b0/eco.tcl $(B0_BUILD)/$(1)/
	$(call b0_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/$(B0_BUILD)/$(1)/eco.tcl RUN_LOG_NAME_STEM=5_b0_eco B0_START=a0_final \
	  B0_SLEW_LIMIT_PS=$(B0_SLEW_LIMIT_PS) B0_SLEW_MARGIN=$(B0_SLEW_MARGIN) B0_HOLD_MARGIN=$(B0_HOLD_MARGIN) \
	  B0_SETUP_MARGIN=$(B0_SETUP_MARGIN) B0_CHANGE_PERCENT=$(B0_CHANGE_PERCENT)
	test -f $(B0_BUILD)/$(1)/5_b0_edited.odb
	touch $$@

# Detailed routing runs again, up to three times in all, while the router names pins without access point.
$(B0_BUILD)/$(1)/route.hash: $(B0_BUILD)/$(1)/eco.hash FORCE
	$$(call write_hash,$(B0_BUILD)/$(1)/eco.hash flow/b0/route.tcl)

$(B0_BUILD)/$(1)/route.done: $(B0_BUILD)/$(1)/route.hash $(B0_BUILD)/$(1)/eco.done
	rm -f $(B0_BUILD)/$(1)/b0_reroute.txt $(B0_BUILD)/$(1)/5_route.odb
	cp flow/b0/route.tcl $(B0_BUILD)/$(1)/
	$(call eco_route_attempts,$(call b0_orfs,$(1)),$(CURDIR)/$(B0_BUILD)/$(1)/route.tcl,5_b0_route,$(CURDIR)/$(B0_BUILD)/$(1)/b0_reroute.txt)
	test -f $(B0_BUILD)/$(1)/5_route.odb
	touch $$@

# Fill check, the final database, netlist and SPEF, and the GDS merged as in A0.
$(B0_BUILD)/$(1)/final.done: $(B0_BUILD)/$(1)/route.done
	$(call b0_orfs,$(1)) do-finish do-gds
	test -f $(B0_BUILD)/$(1)/6_final.gds
	touch $$@

$(B0_BUILD)/$(1)/report.hash: $(B0_BUILD)/$(1)/route.hash $(B0_LIBERTY)/liberty.hash FORCE
	$$(call write_hash,$(B0_BUILD)/$(1)/route.hash $(B0_LIBERTY)/liberty.hash flow/b0/report.tcl constraints/$(1)_b0_func.sdc \
	  constraints/$(1)_b0_shift.sdc)

$(B0_BUILD)/$(1)/report.done: $(B0_BUILD)/$(1)/report.hash $(B0_BUILD)/$(1)/final.done $(B0_LIBERTY)/liberty.done
	$$(call b0_report,$(1),$(B0_BUILD)/$(1)/6_final.odb,$(B0_BUILD)/$(1)/6_final.spef,$(B0_BUILD)/$(1)/report,$(if $(filter cpa_top,$(1)),$(CURDIR)/$(B0_VIEWS)))
	touch $$@

.PHONY: b0-$(2) b0-$(2)-eco b0-$(2)-route b0-$(2)-report b0-$(2)-frozen
b0-$(2)-eco: $(B0_BUILD)/$(1)/eco.done
b0-$(2)-route: $(B0_BUILD)/$(1)/route.done
b0-$(2)-report: $(B0_BUILD)/$(1)/report.done
b0-$(2): $(B0_BUILD)/$(1)/final.done $(B0_BUILD)/$(1)/report.done

b0-$(2)-frozen: $(B0_BUILD)/$(1)/final.done
	START_ODB=$(call b0_start,$(1)) END_ODB=$(B0_BUILD)/$(1)/6_final.odb openroad -exit -no_init -no_splash flow/b0/compare_frozen.tcl
endef

# PARTITION VIEWS
# One corner a session, as for A0, from the B0 SDC, then the LEF abstract with the slow corner.
define b0_views
$(B0_BUILD)/$(1)/views.hash: $(B0_BUILD)/$(1)/route.hash FORCE
	$$(call write_hash,$(B0_BUILD)/$(1)/route.hash flow/common/views.tcl)

$(B0_BUILD)/$(1)/views.done: $(B0_BUILD)/$(1)/views.hash $(B0_BUILD)/$(1)/final.done
	for corner in slow typical fast; do \
	  $(call b0_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl CORNERS=$$$$corner VIEW_SOURCE=6_final \
	    RUN_LOG_NAME_STEM=7_views_$$$$corner TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $$$$(ADDITIONAL_LIBS)' || exit 1; \
	done
	touch $$@

b0-$(2): $(B0_BUILD)/$(1)/views.done
endef

$(eval $(call b0_rules,cpa_bank,bank))
$(eval $(call b0_rules,cpa_expander,expander))
$(eval $(call b0_views,cpa_bank,bank))
$(eval $(call b0_views,cpa_expander,expander))

# The abstracts and timing views feed the top's ECO, the GDS only its merge.
B0_VIEW_FILES := $(foreach level,cpa_bank cpa_expander,$(B0_VIEWS)/$(level).lef \
  $(foreach corner,slow typical fast,$(B0_VIEWS)/$(level)_$(corner).lib))
B0_VIEW_GDS_FILES := $(foreach level,cpa_bank cpa_expander,$(B0_VIEWS)/$(level).gds)

$(B0_VIEWS)/views.done: $(B0_BUILD)/cpa_bank/views.done $(B0_BUILD)/cpa_expander/views.done
	mkdir -p $(B0_VIEWS)
	for level in cpa_bank cpa_expander; do \
	  cp $(B0_BUILD)/$$level/$$level.lef $(B0_BUILD)/$$level/$${level}_*.lib $(B0_VIEWS)/ && \
	  cp $(B0_BUILD)/$$level/6_final.gds $(B0_VIEWS)/$$level.gds || exit 1; \
	done
	touch $@

$(B0_VIEWS)/views.hash: $(B0_VIEWS)/views.done FORCE
	$(call write_hash,$(B0_VIEW_FILES))

$(B0_VIEWS)/views_gds.hash: $(B0_VIEWS)/views.done FORCE
	$(call write_hash,$(B0_VIEW_GDS_FILES))

$(eval $(call b0_rules,cpa_top,top,$(B0_VIEWS)/views.hash))
$(B0_BUILD)/cpa_top/eco.hash: $(B0_VIEWS)/views.hash
$(B0_BUILD)/cpa_top/final.done: $(B0_VIEWS)/views_gds.hash

.PHONY: b0-views b0-all
b0-views: $(B0_VIEWS)/views.done
b0-all: b0-bank b0-expander b0-top

# FROZEN GRID AND MACROS
# The check must fail on a copy of the bank's B0 database with one macro moved by a row, one strap removed and one
# supply pin shape removed, and with GRID=placed list the strap and fail on the rest.
.PHONY: b0-frozen-fails
b0-frozen-fails: $(B0_BUILD)/cpa_bank/final.done
	mkdir -p $(B0_BUILD)/bad_input
	ODB=$(B0_BUILD)/cpa_bank/6_final.odb OUT=$(B0_BUILD)/bad_input/cpa_bank.odb \
	  openroad -exit -no_init -no_splash tests/cases/b0_frozen_bad_input.tcl
	! START_ODB=$(call b0_start,cpa_bank) END_ODB=$(B0_BUILD)/bad_input/cpa_bank.odb \
	  openroad -exit -no_init -no_splash flow/b0/compare_frozen.tcl > $(B0_BUILD)/bad_input/frozen.log 2>&1
	cat $(B0_BUILD)/bad_input/frozen.log
	grep -q '^FROZEN FAIL macro ' $(B0_BUILD)/bad_input/frozen.log
	grep -q '^FROZEN FAIL special net VSS' $(B0_BUILD)/bad_input/frozen.log
	grep -q '^FROZEN FAIL supply pin VDD' $(B0_BUILD)/bad_input/frozen.log
	! GRID=placed START_ODB=$(call b0_start,cpa_bank) END_ODB=$(B0_BUILD)/bad_input/cpa_bank.odb \
	  openroad -exit -no_init -no_splash flow/b0/compare_frozen.tcl > $(B0_BUILD)/bad_input/frozen_placed.log 2>&1
	cat $(B0_BUILD)/bad_input/frozen_placed.log
	grep -q '^FROZEN FAIL macro ' $(B0_BUILD)/bad_input/frozen_placed.log
	grep -q '^FROZEN NOTE special net VSS' $(B0_BUILD)/bad_input/frozen_placed.log
	grep -q '^FROZEN FAIL supply pin VDD' $(B0_BUILD)/bad_input/frozen_placed.log
	! START_ODB=$(call b0_start,cpa_bank) END_ODB=$(B0_BUILD)/bad_input/absent.odb \
	  openroad -exit -no_init -no_splash flow/b0/compare_frozen.tcl > $(B0_BUILD)/bad_input/absent.log 2>&1
	cat $(B0_BUILD)/bad_input/absent.log
	grep -q '^FROZEN FAIL cannot run' $(B0_BUILD)/bad_input/absent.log
	@echo "frozen check failed on the bad inputs, as it must"
