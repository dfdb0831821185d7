# C1 STEPPING
# A metal-only ECO on each level's routed C0 database. A level with edits (flow/c1/LEVEL.edits) has spare cells
# joined into its nets and only those nets routed again among C0's held wires; a level without edits is C0's
# database as it stands. The C0 results are only read: every C1 file is written under build/c1.
C1_BUILD := build/c1
C1_VIEWS := $(C1_BUILD)/views
C1_CORES := 4
c1_start = $(C0_FLOW)/$(1)/results/asap7/$(1)/base/6_final
c1_sdc = $(if $(filter cpa_top,$(1)),constraints/cpa_top_b0.sdc,constraints/$(1)_c1.sdc)
c1_edits = $(wildcard flow/c1/$(1).edits)
c1_keepouts = $(wildcard flow/c1/$(1).keepouts)
c1_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$(C1_BUILD)/$(1) RESULTS_DIR=$(CURDIR)/$(C1_BUILD)/$(1) LOG_DIR=$(CURDIR)/$(C1_BUILD)/$(1)/logs \
  REPORTS_DIR=$(CURDIR)/$(C1_BUILD)/$(1)/reports OBJECTS_DIR=$(CURDIR)/$(C1_BUILD)/$(1)/objects NUM_CORES=$(C1_CORES) \
  FLOW_SDC=$(CURDIR)/$(call c1_sdc,$(1)) CONSTRAINTS_DIR=$(CURDIR)/constraints DONT_USE_CELLS='$(DONT_USE)' \
  $(if $(filter cpa_top,$(1)),PARTITION_VIEWS=$(CURDIR)/$(C1_VIEWS))
C1_FINAL_FILES := odb gds v spef def sdc

# MASKS
# The rerouted nets keep to the layers that they change anyway where that serves. In the top the old routes of
# the edited nets reach M5, whose shapes go. The bank keeps its whole stack: held under M4 or M5, the router took
# the new net from the spare to scan_out[2] round a longer way, and the pin missed its budget (run 058).
C1_TOP_LAYER_cpa_bank := M6
C1_TOP_LAYER_cpa_top := M5

# LEVELS
# $(1) module, $(2) short name, $(3) further inputs of the ECO stamp.
define c1_rules
$(C1_BUILD)/$(1)/eco.hash: FORCE
	$$(call write_hash,$(foreach kind,$(C1_FINAL_FILES),$(call c1_start,$(1)).$(kind)) $(call c1_edits,$(1)) $(call c1_keepouts,$(1)) \
	  flow/c1/eco_edits.tcl flow/c1/eco_route.tcl flow/c1/route_check.tcl flow/c1.mk $(call c1_sdc,$(1)) $(3))

$(C1_BUILD)/$(1)/final.done: $(C1_BUILD)/$(1)/eco.hash
	rm -rf $(C1_BUILD)/$(1)/logs $(C1_BUILD)/$(1)/reports $(C1_BUILD)/$(1)/objects $(C1_BUILD)/$(1)/*.odb \
	  $(C1_BUILD)/$(1)/6_* $(C1_BUILD)/$(1)/5_* $(C1_BUILD)/$(1)/*.done
	mkdir -p $(C1_BUILD)/$(1)
ifeq ($(call c1_edits,$(1)),)
	for kind in $(C1_FINAL_FILES); do cp $(call c1_start,$(1)).$$$$kind $(C1_BUILD)/$(1)/6_final.$$$$kind || exit 1; done
else
	$(call c1_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/c1/eco_edits.tcl RUN_LOG_NAME_STEM=5_c1_edits \
	  C1_START_ODB=$(CURDIR)/$(call c1_start,$(1)).odb C1_EDITS=$(CURDIR)/$(call c1_edits,$(1)) \
	  C1_EDITED_ODB=$(CURDIR)/$(C1_BUILD)/$(1)/5_c1_edited.odb C1_ROUTE_NETS=$(CURDIR)/$(C1_BUILD)/$(1)/c1_nets.txt \
	  C1_SDC_OUT=$(CURDIR)/$(C1_BUILD)/$(1)/5_route.sdc
	$(call c1_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/c1/eco_route.tcl RUN_LOG_NAME_STEM=5_c1_route \
	  C1_EDITED_ODB=$(CURDIR)/$(C1_BUILD)/$(1)/5_c1_edited.odb C1_ROUTE_NETS=$(CURDIR)/$(C1_BUILD)/$(1)/c1_nets.txt \
	  C1_ROUTED_ODB=$(CURDIR)/$(C1_BUILD)/$(1)/5_route.odb C1_TOP_LAYER=$(C1_TOP_LAYER_$(1)) \
	  $(if $(call c1_keepouts,$(1)),C1_KEEPOUTS=$(CURDIR)/$(call c1_keepouts,$(1)))
	$(call c1_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/c1/route_check.tcl RUN_LOG_NAME_STEM=5_c1_check \
	  C1_ROUTED_ODB=$(CURDIR)/$(C1_BUILD)/$(1)/5_route.odb
	$(call c1_orfs,$(1)) do-finish do-gds
endif
	test -f $(C1_BUILD)/$(1)/6_final.gds
	touch $$@

.PHONY: c1-$(2) c1-$(2)-wires
c1-$(2): $(C1_BUILD)/$(1)/final.done

# Every net whose wiring differs from C0's, and every layer on which a shape was added or removed.
c1-$(2)-wires: $(C1_BUILD)/$(1)/final.done
	BEFORE=$(call c1_start,$(1)).odb AFTER=$(C1_BUILD)/$(1)/6_final.odb \
	  $(if $(call c1_edits,$(1)),ROUTE_NETS=$(C1_BUILD)/$(1)/c1_nets.txt) \
	  openroad -exit -no_init -no_splash flow/c1/compare_wires.tcl > $(C1_BUILD)/$(1)/wires.log; \
	  status=$$$$?; grep -v '^\[INFO' $(C1_BUILD)/$(1)/wires.log; exit $$$$status
endef

# PARTITION VIEWS
# One corner a session, from the C1 constraints, then the LEF abstract with the slow corner.
define c1_views
$(C1_BUILD)/$(1)/views.done: $(C1_BUILD)/$(1)/final.done flow/common/views.tcl
	for corner in slow typical fast; do \
	  $(call c1_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl CORNERS=$$$$corner VIEW_SOURCE=6_final \
	    RUN_LOG_NAME_STEM=7_views_$$$$corner TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $$$$(ADDITIONAL_LIBS)' || exit 1; \
	done
	touch $$@

c1-$(2): $(C1_BUILD)/$(1)/views.done
endef

$(eval $(call c1_rules,cpa_bank,bank))
$(eval $(call c1_rules,cpa_expander,expander))
$(eval $(call c1_views,cpa_bank,bank))
$(eval $(call c1_views,cpa_expander,expander))

C1_VIEW_FILES := $(foreach level,cpa_bank cpa_expander,$(C1_VIEWS)/$(level).lef \
  $(foreach corner,slow typical fast,$(C1_VIEWS)/$(level)_$(corner).lib))

$(C1_VIEWS)/views.done: $(C1_BUILD)/cpa_bank/views.done $(C1_BUILD)/cpa_expander/views.done
	mkdir -p $(C1_VIEWS)
	for level in cpa_bank cpa_expander; do \
	  cp $(C1_BUILD)/$$level/$$level.lef $(C1_BUILD)/$$level/$${level}_*.lib $(C1_BUILD)/$$level/$${level}_*.arrival \
	    $(C1_VIEWS)/ && cp $(C1_BUILD)/$$level/6_final.gds $(C1_VIEWS)/$$level.gds || exit 1; \
	done
	touch $@

$(C1_VIEWS)/views.hash: $(C1_VIEWS)/views.done FORCE
	$(call write_hash,$(C1_VIEW_FILES))

$(eval $(call c1_rules,cpa_top,top,$(C1_VIEWS)/views.hash))
$(C1_BUILD)/cpa_top/eco.hash: $(C1_VIEWS)/views.hash

.PHONY: c1-views c1-all c1-budgets c1-budgets-check c1-budgets-check-fails c1-checks-fails
c1-views: $(C1_VIEWS)/views.done
c1-all: c1-bank c1-expander c1-top

# BAD INPUTS
# The wire compare must fail on the C1 bank against C0 with a list that leaves out the edited nets, and on a
# database that isn't there, and the route check on the edited database before routing.
c1-checks-fails: $(C1_BUILD)/cpa_bank/final.done
	mkdir -p $(C1_BUILD)/bad_input
	echo spare_000_high > $(C1_BUILD)/bad_input/other_nets.txt
	! BEFORE=$(call c1_start,cpa_bank).odb AFTER=$(C1_BUILD)/cpa_bank/6_final.odb \
	  ROUTE_NETS=$(C1_BUILD)/bad_input/other_nets.txt openroad -exit -no_init -no_splash flow/c1/compare_wires.tcl \
	  > $(C1_BUILD)/bad_input/unlisted.log 2>&1
	grep '^WIRES net scan_out\[2\] differs held' $(C1_BUILD)/bad_input/unlisted.log
	grep -q '^WIRES FAIL' $(C1_BUILD)/bad_input/unlisted.log
	! BEFORE=$(call c1_start,cpa_bank).odb AFTER=$(C1_BUILD)/bad_input/absent.odb \
	  openroad -exit -no_init -no_splash flow/c1/compare_wires.tcl > $(C1_BUILD)/bad_input/absent.log 2>&1
	grep '^WIRES FAIL cannot run' $(C1_BUILD)/bad_input/absent.log
	! $(call c1_orfs,cpa_bank) run RUN_SCRIPT=$(CURDIR)/flow/c1/route_check.tcl RUN_LOG_NAME_STEM=bad_check \
	  C1_ROUTED_ODB=$(CURDIR)/$(C1_BUILD)/cpa_bank/5_c1_edited.odb > $(C1_BUILD)/bad_input/unrouted.log 2>&1
	grep '^C1 CHECK FAIL nets left unrouted' $(C1_BUILD)/bad_input/unrouted.log
	@echo "wire compare and route check failed on the bad inputs, as they must"

# PORT BUDGETS
# The partitions' port budgets from the C0 top's context, into the committed constraints and configurations, and
# their check, which writes them again into a scratch copy and compares it with the files under C1_BUDGETS_ROOT.
C1_BUDGET_FILES := $(foreach level,cpa_bank cpa_expander,constraints/$(level)_c1_loads.sdc \
  constraints/$(level)_c1_drivers.sdc signoff/$(level)_c1.ports.toml)
C1_BUDGETS_ROOT ?= .

c1-budgets:
	python3 flow/c1/port_budgets.py

c1-budgets-check:
	rm -rf $(C1_BUILD)/budgets-check
	mkdir -p $(C1_BUILD)/budgets-check/constraints $(C1_BUILD)/budgets-check/signoff
	python3 flow/c1/port_budgets.py --out $(C1_BUILD)/budgets-check/work --write $(C1_BUILD)/budgets-check \
	  > $(C1_BUILD)/budgets-check/generator.log || { tail -5 $(C1_BUILD)/budgets-check/generator.log; exit 1; }
	for file in $(C1_BUDGET_FILES); do \
	  cmp $(C1_BUDGETS_ROOT)/$$file $(C1_BUILD)/budgets-check/$$file \
	    || { echo "FAIL: $(C1_BUDGETS_ROOT)/$$file differs from what the generator writes"; exit 1; }; \
	done
	@echo "port budgets: the committed files equal the generator's"

# The check must fail on a copy of the committed files with one load raised by a tenth of a femtofarad.
c1-budgets-check-fails:
	rm -rf $(C1_BUILD)/budgets-bad
	mkdir -p $(C1_BUILD)/budgets-bad/constraints $(C1_BUILD)/budgets-bad/signoff
	for file in $(C1_BUDGET_FILES); do cp $$file $(C1_BUILD)/budgets-bad/$$file || exit 1; done
	sed -i 's/^load_ff = 10.5$$/load_ff = 10.6/' $(C1_BUILD)/budgets-bad/signoff/cpa_bank_c1.ports.toml
	! cmp -s signoff/cpa_bank_c1.ports.toml $(C1_BUILD)/budgets-bad/signoff/cpa_bank_c1.ports.toml
	! $(MAKE) --no-print-directory c1-budgets-check C1_BUDGETS_ROOT=$(C1_BUILD)/budgets-bad > $(C1_BUILD)/budgets-bad.log 2>&1
	cat $(C1_BUILD)/budgets-bad.log
	grep -q 'FAIL: $(C1_BUILD)/budgets-bad/signoff/cpa_bank_c1.ports.toml differs' $(C1_BUILD)/budgets-bad.log
	@echo "port budget check failed on the changed copy, as it must"
