# LAYOUT PICTURES
# One picture of each level, cells coloured by the unit that holds them, and one of the top's power grid over the
# partitions' supply pins. STAGE names the database and PICTURES_DIR the folder that receives the pictures.
# PICTURE_REVISION=B0 draws the B0 databases (build/b0) as LEVEL_b0_STAGE.png, without the grid, which B0 keeps.
STAGE ?= 6_final
PICTURES_DIR ?= runs/pictures
PICTURE_REVISION ?= A0
picture_results = $(if $(filter B0,$(PICTURE_REVISION)),build/b0/$(1),$(call results,$(1)))
picture_name = $(1)$(if $(filter B0,$(PICTURE_REVISION)),_b0)_$(STAGE)
picture_levels := cpa_bank cpa_expander cpa_top
picture_units_cpa_bank := u_input u_lookup u_drain u_conflict u_combine u_output
picture_units_cpa_expander := u_input u_rate u_lane_buffer "g_lane[0]" "g_lane[1]" "g_lane[2]" "g_lane[3]"
picture_units_cpa_top := u_ingress "g_slice[0]" "g_slice[1]" "g_slice[2]" "g_slice[3]" u_ahb_regs u_stat_xfer \
  u_config_xfer u_core_reset_sync u_ahb_reset_sync

# The top also sorts its buffers from its logic by the names that the resizer, the tree builder and the ECO give
# them, so that the spine's repeaters show between the partitions.
picture_options_cpa_top := --partitions cpa_bank cpa_expander --buffers
picture_dump = build/pictures/$(call picture_name,$(1)).txt

.PHONY: pictures
pictures:
	@command -v openroad > /dev/null || { echo "FAIL: openroad not found"; exit 1; }
	@python3 -c 'import klayout.db, klayout.lay' || { echo "FAIL: python3 has no klayout module"; exit 1; }
	@$(foreach level,$(picture_levels),test -f $(call picture_results,$(level))/$(STAGE).odb \
	  || { echo "FAIL: $(call picture_results,$(level))/$(STAGE).odb not found"; exit 1; };)
	mkdir -p build/pictures $(PICTURES_DIR)
	$(foreach level,$(picture_levels),\
	  ODB=$(call picture_results,$(level))/$(STAGE).odb DUMP=$(call picture_dump,$(level)) \
	    openroad -exit -no_init -no_splash flow/dump_layout.tcl && \
	  python3 flow/layout_picture.py $(call picture_dump,$(level)) $(PICTURES_DIR)/$(call picture_name,$(level)).png \
	    --stage "$(STAGE)$(if $(filter B0,$(PICTURE_REVISION)), B0)" --units $(picture_units_$(level)) $(picture_options_$(level)) && ) true
	$(if $(filter B0,$(PICTURE_REVISION)),true,python3 flow/layout_picture.py $(call picture_dump,cpa_top) \
	  $(PICTURES_DIR)/$(call picture_name,cpa_top)_grid.png --stage $(STAGE) --partitions cpa_bank cpa_expander \
	  --grid M7 M8 --block-pins M6)
