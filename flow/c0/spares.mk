# SPARE CELLS
# LEVEL names the level. ODB defaults to its latest database under FLOW_BUILD, SPARE_LIST to the committed list
# flow/c0/LEVEL.spares (flow/d0/LEVEL.spares with STEPPING=D0), which spares-list writes from ODB.
.PHONY: spares-list spares-check spares-check-fails c1-spares-list c1-spares-check

SPARES_WORK ?= build/spares
spares_results = $(FLOW_BUILD)/$(LEVEL)/results/asap7/$(LEVEL)/base
spares_odb = $(or $(ODB),$(lastword $(wildcard $(addprefix $(spares_results)/,3_place.odb 4_cts.odb 5_route.odb \
  6_final.odb))),$(spares_results)/6_final.odb)
spares_list = $(or $(SPARE_LIST),flow/$(if $(filter D0,$(STEPPING)),d0,c0)/$(LEVEL).spares)

spares-list:
	@test -f flow/$(LEVEL)/config.mk || { echo "FAIL: spares-list needs LEVEL=cpa_bank, cpa_expander or cpa_top"; exit 1; }
	ODB=$(spares_odb) OUT=$(spares_list) openroad -exit -no_init -no_splash flow/c0/spare_list.tcl

spares-check:
	@test -f flow/$(LEVEL)/config.mk || { echo "FAIL: spares-check needs LEVEL=cpa_bank, cpa_expander or cpa_top"; exit 1; }
	ODB=$(spares_odb) LIST=$(spares_list) openroad -exit -no_init -no_splash flow/c0/check_spares.tcl

# The check must fail on a copy of the database with one spare input cut, one spare moved, one removed and one
# driving a cell, on a thinned copy with one cluster left and no XOR gate (listed afresh), on a copy whose list
# marks spares as used that are unused, as unused that are used, and as driving a net that they don't drive, and on
# a list that isn't there.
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
	grep -q '^SPARES FAIL use 1 spares used in the database are listed as unused' $(SPARES_WORK)/$(LEVEL)_bad.log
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
	test $$(grep -c '^SPARES PASS' $(SPARES_WORK)/$(LEVEL)_thin.log) -eq 5
	ODB=$(spares_odb) LIST=$(spares_list) OUT=$(abspath $(SPARES_WORK))/$(LEVEL)_use.odb \
	  OUT_LIST=$(abspath $(SPARES_WORK))/$(LEVEL)_use.spares USE=1 \
	  openroad -exit -no_init -no_splash tests/cases/spares_bad_input.tcl > $(SPARES_WORK)/$(LEVEL)_use_input.log 2>&1 \
	  || { cat $(SPARES_WORK)/$(LEVEL)_use_input.log; exit 1; }
	grep '^bad input' $(SPARES_WORK)/$(LEVEL)_use_input.log
	! ODB=$(SPARES_WORK)/$(LEVEL)_use.odb LIST=$(SPARES_WORK)/$(LEVEL)_use.spares \
	  openroad -exit -no_init -no_splash flow/c0/check_spares.tcl > $(SPARES_WORK)/$(LEVEL)_use.log 2>&1
	cat $(SPARES_WORK)/$(LEVEL)_use.log
	grep -q '^SPARES FAIL inputs 1 spare inputs' $(SPARES_WORK)/$(LEVEL)_use.log
	grep -q '^SPARES FAIL use 1 spares used in the database are listed as unused' $(SPARES_WORK)/$(LEVEL)_use.log
	grep -q '^SPARES FAIL use 1 spares listed as used are unused in the database' $(SPARES_WORK)/$(LEVEL)_use.log
	grep -q '^SPARES FAIL use 1 used spares drive another net than listed' $(SPARES_WORK)/$(LEVEL)_use.log
	test $$(grep -c '^SPARES PASS' $(SPARES_WORK)/$(LEVEL)_use.log) -eq 5
	! ODB=$(spares_odb) LIST=$(SPARES_WORK)/missing.spares \
	  openroad -exit -no_init -no_splash flow/c0/check_spares.tcl > $(SPARES_WORK)/$(LEVEL)_missing.log 2>&1
	cat $(SPARES_WORK)/$(LEVEL)_missing.log
	grep -q '^SPARES FAIL cannot run' $(SPARES_WORK)/$(LEVEL)_missing.log
	@echo "spare check failed on the bad inputs, as it must"

# C1
# A level with C1 edits has its own list, flow/c1/LEVEL.spares, with the spares in use marked. A level without
# edits keeps C0's database and so C0's list.
c1_spares_list = $(or $(SPARE_LIST),$(if $(wildcard flow/c1/$(LEVEL).edits),flow/c1,flow/c0)/$(LEVEL).spares)
c1_spares_odb = $(or $(ODB),$(C1_BUILD)/$(LEVEL)/6_final.odb)

c1-spares-list:
	@test -f flow/c1/$(LEVEL).edits || { echo "FAIL: c1-spares-list needs a LEVEL with C1 edits (flow/c1/LEVEL.edits)"; exit 1; }
	$(MAKE) --no-print-directory spares-list ODB=$(c1_spares_odb) SPARE_LIST=$(c1_spares_list)

c1-spares-check:
	$(MAKE) --no-print-directory spares-check ODB=$(c1_spares_odb) SPARE_LIST=$(c1_spares_list)
