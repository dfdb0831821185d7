# SPARE CELLS
# LEVEL names the level. ODB defaults to its latest database under FLOW_BUILD, SPARE_LIST to the committed list
# flow/c0/LEVEL.spares, which spares-list writes from ODB.
.PHONY: spares-list spares-check spares-check-fails

SPARES_WORK ?= build/spares
spares_results = $(FLOW_BUILD)/$(LEVEL)/results/asap7/$(LEVEL)/base
spares_odb = $(or $(ODB),$(lastword $(wildcard $(addprefix $(spares_results)/,3_place.odb 4_cts.odb 5_route.odb \
  6_final.odb))),$(spares_results)/6_final.odb)
spares_list = $(or $(SPARE_LIST),flow/c0/$(LEVEL).spares)

spares-list:
	@test -f flow/$(LEVEL)/config.mk || { echo "FAIL: spares-list needs LEVEL=cpa_bank, cpa_expander or cpa_top"; exit 1; }
	ODB=$(spares_odb) OUT=$(spares_list) openroad -exit -no_init -no_splash flow/c0/spare_list.tcl

spares-check:
	@test -f flow/$(LEVEL)/config.mk || { echo "FAIL: spares-check needs LEVEL=cpa_bank, cpa_expander or cpa_top"; exit 1; }
	ODB=$(spares_odb) LIST=$(spares_list) openroad -exit -no_init -no_splash flow/c0/check_spares.tcl

# The check must fail on a copy of the database with one spare input cut, one spare moved, one removed and one
# driving a cell, on a thinned copy with one cluster left and no XOR gate (listed afresh), and on a list that
# isn't there.
spares-check-fails:
	@test -f flow/$(LEVEL)/config.mk || { echo "FAIL: spares-check-fails needs LEVEL=cpa_bank, cpa_expander or cpa_top"; exit 1; }
	mkdir -p $(SPARES_WORK)
	ODB=$(spares_odb) LIST=$(spares_list) OUT=$(abspath $(SPARES_WORK))/$(LEVEL)_bad.odb \
	  openroad -exit -no_init -no_splash tests/cases/spares_bad_input.tcl > $(SPARES_WORK)/$(LEVEL)_bad_input.log 2>&1 \
	  || { cat $(SPARES_WORK)/$(LEVEL)_bad_input.log; exit 1; }
	grep '^bad input' $(SPARES_WORK)/$(LEVEL)_bad_input.log
	! ODB=$(SPARES_WORK)/$(LEVEL)_bad.odb LIST=$(spares_list) \
	  openroad -exit -no_init -no_splash flow/c0/check_spares.tcl > $(SPARES_WORK)/$(LEVEL)_bad.log 2>&1
	cat $(SPARES_WORK)/$(LEVEL)_bad.log
	grep -q '^SPARES FAIL missing 1 listed spares absent' $(SPARES_WORK)/$(LEVEL)_bad.log
	grep -q '^SPARES FAIL place 1 moved' $(SPARES_WORK)/$(LEVEL)_bad.log
	grep -q '^SPARES FAIL inputs 1 spare inputs' $(SPARES_WORK)/$(LEVEL)_bad.log
	grep -q '^SPARES FAIL outputs 1 spare outputs' $(SPARES_WORK)/$(LEVEL)_bad.log
	! grep -q 'cannot run' $(SPARES_WORK)/$(LEVEL)_bad.log
	ODB=$(spares_odb) LIST=$(spares_list) OUT=$(abspath $(SPARES_WORK))/$(LEVEL)_thin.odb THIN=1 \
	  openroad -exit -no_init -no_splash tests/cases/spares_bad_input.tcl > $(SPARES_WORK)/$(LEVEL)_thin_input.log 2>&1 \
	  || { cat $(SPARES_WORK)/$(LEVEL)_thin_input.log; exit 1; }
	grep '^bad input' $(SPARES_WORK)/$(LEVEL)_thin_input.log
	ODB=$(SPARES_WORK)/$(LEVEL)_thin.odb OUT=$(SPARES_WORK)/$(LEVEL)_thin.spares \
	  openroad -exit -no_init -no_splash flow/c0/spare_list.tcl
	! ODB=$(SPARES_WORK)/$(LEVEL)_thin.odb LIST=$(SPARES_WORK)/$(LEVEL)_thin.spares \
	  openroad -exit -no_init -no_splash flow/c0/check_spares.tcl > $(SPARES_WORK)/$(LEVEL)_thin.log 2>&1
	cat $(SPARES_WORK)/$(LEVEL)_thin.log
	grep -q '^SPARES FAIL count' $(SPARES_WORK)/$(LEVEL)_thin.log
	grep -q '^SPARES FAIL mix no xor;' $(SPARES_WORK)/$(LEVEL)_thin.log
	test $$(grep -c '^SPARES PASS' $(SPARES_WORK)/$(LEVEL)_thin.log) -eq 4
	! ODB=$(spares_odb) LIST=$(SPARES_WORK)/missing.spares \
	  openroad -exit -no_init -no_splash flow/c0/check_spares.tcl > $(SPARES_WORK)/$(LEVEL)_missing.log 2>&1
	cat $(SPARES_WORK)/$(LEVEL)_missing.log
	grep -q '^SPARES FAIL cannot run' $(SPARES_WORK)/$(LEVEL)_missing.log
	@echo "spare check failed on the bad inputs, as it must"
