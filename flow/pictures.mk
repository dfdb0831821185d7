# LAYOUT PICTURES
# One picture of each level, cells coloured by the unit that holds them, and one of the top's power grid over the
# partitions' supply pins. STAGE names the database, PICTURES_DIR the folder that receives the pictures and
# PICTURE_DUMPS the folder of the layout dumps they are drawn from. PICTURE_REVISION=B0, C0, C1 or D0 draws that
# stepping's databases (build/b0, build/c0/flow, build/c1, build/d0/flow) as LEVEL_b0_STAGE.png and so on, without
# the picture of the grid, which is drawn for A0 alone. PICTURE_LEVELS names fewer levels.
STAGE ?= 6_final
PICTURES_DIR ?= runs/pictures
PICTURE_DUMPS ?= build/pictures
PICTURE_REVISION ?= A0
picture_stepping = $(filter B0 C0 C1 D0,$(PICTURE_REVISION))
picture_suffix = $(if $(picture_stepping),_$(shell echo $(picture_stepping) | tr A-Z a-z))
picture_results_B0 = build/b0/$(1)
picture_results_C0 = build/c0/flow/$(1)/results/asap7/$(1)/base
picture_results_C1 = build/c1/$(1)
picture_results_D0 = build/d0/flow/$(1)/results/asap7/$(1)/base
picture_results = $(if $(picture_stepping),$(call picture_results_$(picture_stepping),$(1)),$(call results,$(1)))
picture_name = $(1)$(picture_suffix)_$(STAGE)
PICTURE_LEVELS ?= cpa_bank cpa_expander cpa_top
picture_levels = $(PICTURE_LEVELS)
picture_units_cpa_bank := u_input u_lookup u_drain u_conflict u_combine u_output
picture_units_cpa_expander := u_input u_rate u_lane_buffer "g_lane[0]" "g_lane[1]" "g_lane[2]" "g_lane[3]"
picture_units_cpa_top := u_ingress "g_slice[0]" "g_slice[1]" "g_slice[2]" "g_slice[3]" u_ahb_regs u_stat_xfer \
  u_config_xfer u_core_reset_sync u_ahb_reset_sync

# The top also sorts its buffers from its logic by the names that the resizer, the tree builder and the ECO give
# them, so that the spine's repeaters show between the partitions.
picture_options_cpa_top := --partitions cpa_bank cpa_expander --buffers
picture_dump = $(PICTURE_DUMPS)/$(call picture_name,$(1)).txt

# C1 ECO MARKS
# A C1 level with edits gets its spares in use marked and the wires of the nets that its ECO routed again.
picture_eco = $(and $(filter C1,$(picture_stepping)),$(wildcard flow/c1/$(1).edits))
picture_eco_nets = $(if $(call picture_eco,$(1)),NETS=build/c1/$(1)/c1_nets.txt)
picture_eco_options = $(if $(call picture_eco,$(1)),--spares flow/c1/$(1).spares --edits flow/c1/$(1).edits \
  --rerouted build/c1/$(1)/c1_nets.txt)

.PHONY: pictures
pictures:
	@command -v openroad > /dev/null || { echo "FAIL: openroad not found"; exit 1; }
	@python3 -c 'import klayout.db, klayout.lay' || { echo "FAIL: python3 has no klayout module"; exit 1; }
	@$(foreach level,$(picture_levels),test -f $(call picture_results,$(level))/$(STAGE).odb \
	  || { echo "FAIL: $(call picture_results,$(level))/$(STAGE).odb not found"; exit 1; };)
	mkdir -p $(PICTURE_DUMPS) $(PICTURES_DIR)
	$(foreach level,$(picture_levels),\
	  ODB=$(call picture_results,$(level))/$(STAGE).odb DUMP=$(call picture_dump,$(level)) \
	    $(call picture_eco_nets,$(level)) openroad -exit -no_init -no_splash flow/dump_layout.tcl && \
	  python3 flow/layout_picture.py $(call picture_dump,$(level)) $(PICTURES_DIR)/$(call picture_name,$(level)).png \
	    --stage "$(STAGE)$(if $(picture_stepping), $(picture_stepping))" --units $(picture_units_$(level)) $(picture_options_$(level)) \
	    $(call picture_eco_options,$(level)) && ) true
	$(if $(picture_stepping)$(filter-out $(picture_levels),cpa_top),true,python3 flow/layout_picture.py $(call picture_dump,cpa_top) \
	  $(PICTURES_DIR)/$(call picture_name,cpa_top)_grid.png --stage $(STAGE) --partitions cpa_bank cpa_expander \
	  --grid M7 M8 --block-pins M6)
