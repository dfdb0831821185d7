# PHYSICAL TARGETS
# SLVT share, hold buffers, starting utilization, top channels and the clock at port registers, which signoff
# does not measure. LEVEL names the level. ODB defaults to the level's latest database and START_ODB to its first
# placement, which holds the starting utilization. Liberty comes from the flow's own lists for the level.
.PHONY: targets-check targets-check-fails targets-channels

targets_results = $(FLOW_BUILD)/$(LEVEL)/results/asap7/$(LEVEL)/base
targets_odb = $(or $(ODB),$(lastword $(wildcard $(addprefix $(targets_results)/,3_place.odb 4_cts.odb 5_route.odb \
  6_final.odb))),$(targets_results)/3_place.odb)
targets_start_odb = $(or $(START_ODB),$(targets_results)/3_1_place_gp_skip_io.odb)
# The top's lists name the partitions' views of the same build.
targets_flow_list = $$($(MAKE) --no-print-directory -s -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/$(LEVEL) PARTITION_VIEWS=$(CURDIR)/$(FLOW_BUILD)/views print-$(1) \
  | sed -n 's/^$(1): //p')

targets-check:
	@test -f flow/$(LEVEL)/config.mk || { echo "FAIL: targets-check needs LEVEL=cpa_bank, cpa_expander or cpa_top"; exit 1; }
	LEVEL=$(LEVEL) ODB=$(targets_odb) START_ODB=$(targets_start_odb) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  FROZEN_OUTLINE=$(if $(filter C0 C1 D0,$(STEPPING)),B0) \
	  SLOW_LIB_FILES="$(call targets_flow_list,SLOW_LIB_FILES)" FAST_LIB_FILES="$(call targets_flow_list,FAST_LIB_FILES)" \
	  openroad -exit -no_init -no_splash flow/check_targets.tcl

# Channel cases on rectangles, then on a synthetic top database as planned (12 um spine) and with bank 3 lifted by
# 20 um, which must fail.
targets-channels:
	tclsh tests/cases/targets_channels.tcl
	mkdir -p build/targets
	for lift in 0 20; do \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LIFT=$$lift OUT=$(CURDIR)/build/targets/top_lift$$lift.odb \
	    openroad -exit -no_init -no_splash tests/cases/targets_top_synthetic.tcl || exit 1; \
	done
	LEVEL=cpa_top ODB=build/targets/top_lift0.odb STAGE=2_floorplan \
	  openroad -exit -no_init -no_splash flow/check_targets.tcl > build/targets/top_lift0.log
	cat build/targets/top_lift0.log
	grep -q '^TARGET PASS channel_width 12.00um' build/targets/top_lift0.log
	! LEVEL=cpa_top ODB=build/targets/top_lift20.odb STAGE=2_floorplan \
	  openroad -exit -no_init -no_splash flow/check_targets.tcl > build/targets/top_lift20.log
	cat build/targets/top_lift20.log
	grep -q '^TARGET FAIL channel_width 20.00um' build/targets/top_lift20.log

# The check must fail on a bad copy of the placed bank: every cell on SLVT, and a tenth of the area in cells named
# as hold buffers, which also lifts it over the starting utilization when STAGE calls it a first placement. It must
# fail on a database that isn't there, and the channel cases hold layouts that must fail too.
targets-check-fails: targets-channels $(FLOW_BUILD)/cpa_bank/place.done
	mkdir -p build/targets
	ODB=$(call results,cpa_bank)/3_place.odb OUT=$(CURDIR)/build/targets/cpa_bank_bad.odb \
	  openroad -exit -no_init -no_splash tests/cases/targets_bad_input.tcl
	! LEVEL=cpa_bank ODB=build/targets/cpa_bank_bad.odb STAGE=3_1_place_gp_skip_io \
	  openroad -exit -no_init -no_splash flow/check_targets.tcl > build/targets/bad.log 2>&1
	cat build/targets/bad.log
	grep -q '^TARGET FAIL slvt_share' build/targets/bad.log
	grep -q '^TARGET FAIL hold_buffer_share' build/targets/bad.log
	grep -q '^TARGET FAIL utilization' build/targets/bad.log
	! grep -q 'cannot' build/targets/bad.log
	! LEVEL=cpa_bank ODB=build/targets/missing.odb \
	  openroad -exit -no_init -no_splash flow/check_targets.tcl > build/targets/missing.log 2>&1
	cat build/targets/missing.log
	test $$(grep -c '^TARGET FAIL .*cannot run' build/targets/missing.log) -eq 5
	@echo "target check failed on the bad inputs, as it must"
