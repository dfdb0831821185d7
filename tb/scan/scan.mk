# SCAN FLUSH
# Shift simulation of each partition netlist through every chain. The netlists are written from the placed
# databases unless other stages are named, for example BANK_SCAN_ODB=.../6_final.odb.
BANK_SCAN_ODB ?= $(FLOW_BUILD)/cpa_bank/results/asap7/cpa_bank/base/3_place.odb
EXPANDER_SCAN_ODB ?= $(FLOW_BUILD)/cpa_expander/results/asap7/cpa_expander/base/3_place.odb

.PHONY: scan-flush scan-flush-bank scan-flush-expander scan-flush-top scan-flush-fails

# Both levels run even when the first fails.
scan-flush:
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-flush-bank || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-flush-expander || status=1; \
	exit $$status

# $(1) level, $(2) short name for the target, $(3) database
define scan_flush_level
scan-flush-$(2):
	@test -f $(3) || { echo "FAIL $(1): $(3) not found"; exit 1; }
	mkdir -p build/scan/$(1)
	ODB=$(3) NETLIST=build/scan/$(1)/netlist.v openroad -exit -no_init -no_splash tb/scan/write_netlist.tcl \
	  > build/scan/$(1)/netlist.log 2>&1 || { cat build/scan/$(1)/netlist.log; exit 1; }
	tb/scan/scan_flush.sh $(1) build/scan/$(1) build/scan/$(1)/netlist.v
endef

$(eval $(call scan_flush_level,cpa_bank,bank,$(BANK_SCAN_ODB)))
$(eval $(call scan_flush_level,cpa_expander,expander,$(EXPANDER_SCAN_ODB)))

# The top takes its own netlist followed by those of the partitions, for example
# TOP_SCAN_NETLISTS="top.v build/scan/cpa_bank/netlist.v build/scan/cpa_expander/netlist.v".
scan-flush-top:
	@if [ -z "$(TOP_SCAN_NETLISTS)" ]; then echo "FAIL cpa_top: TOP_SCAN_NETLISTS is not set"; exit 1; fi
	tb/scan/scan_flush.sh cpa_top build/scan/cpa_top $(TOP_SCAN_NETLISTS)

# The bad input is the placed bank with one SI cut, two chains crossed and a loop closed in a third.
scan-flush-fails: scan-flush-bank
	mkdir -p build/scan/bad
	ODB=$(BANK_SCAN_ODB) CHAINS=build/scan/cpa_bank/chains.txt OUT=build/scan/bad/cpa_bank.odb \
	  openroad -exit -no_init -no_splash tb/scan/scan_bad_input.tcl > build/scan/bad/bad_input.log 2>&1
	ODB=build/scan/bad/cpa_bank.odb NETLIST=build/scan/bad/netlist.v \
	  openroad -exit -no_init -no_splash tb/scan/write_netlist.tcl > build/scan/bad/netlist.log 2>&1
	! tb/scan/scan_flush.sh cpa_bank build/scan/bad/run build/scan/bad/netlist.v > build/scan/bad/run.log 2>&1
	cat build/scan/bad/run.log
	grep -q '^FAIL cpa_bank chain 1$$' build/scan/bad/run.log
	grep -q '^FAIL cpa_bank chain 3$$' build/scan/bad/run.log
	grep -q '^FAIL cpa_bank chain 5$$' build/scan/bad/run.log
	grep -q '^  icarus: not traced in the netlist, 256 of the last 256 bits X' build/scan/bad/run.log
	grep -q 'scan flops are on no chain' build/scan/bad/run.log
	grep -q '^PASS cpa_bank chain 0:' build/scan/bad/run.log
	@echo "scan flush failed on the bad input, as it must"
