CPA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export DESIGN_NAME = cpa_top
export DESIGN_NICKNAME = cpa_top
include $(CPA_ROOT)/flow/common.mk

export LEVEL_DIR = $(FLOW_DIR)/cpa_top
export SDC_FILE = $(CONSTRAINTS_DIR)/cpa_top.sdc
export FLOW_SDC = $(SDC_FILE)

# PARTITIONS
# Both partitions are hardened alone and enter the top as blocks, so synthesis keeps them as black boxes.
# The SRAM views are read only so that the partitions' RTL, which is in the file list, elaborates.
export SYNTH_BLACKBOXES = cpa_bank cpa_expander
export SYNTH_CANONICALIZE_TCL = $(LEVEL_DIR)/synth_canonicalize.tcl
export ADDITIONAL_LIBS = $(foreach ram,fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64,\
  $(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# Views of the routed partitions, one Liberty file a corner.
PARTITION_VIEWS ?= $(CPA_ROOT)/build/flow/views
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/cpa_bank.lef $(PARTITION_VIEWS)/cpa_expander.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/cpa_bank_slow.lib $(PARTITION_VIEWS)/cpa_expander_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/cpa_bank_fast.lib $(PARTITION_VIEWS)/cpa_expander_fast.lib
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/cpa_bank.gds $(PARTITION_VIEWS)/cpa_expander.gds

# OUTLINE
# West to east: 6.48 um ingress strip, expander, 11.61 um spine, bank, 10.8 um egress strip. South to north:
# 12.96 um south strip, then the expander and four banks at 36.72 um. Partition origins sit on 0.432 um in x
# and 2.16 um in y, so that their M4 and M5 pins stay on the top's tracks.
export DIE_AREA = 0 0 261.900 159.840
export CORE_AREA = 0 0.270 261.900 159.570
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export TAPCELL_TCL = $(LEVEL_DIR)/tapcell.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl

# The strips are narrow, so the rows keep only 1 um from the partitions' edges.
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# PLACEMENT
export PLACE_DENSITY = 0.55
export MAX_ROUTING_LAYER = M7

# The spine's soft blockage steers global placement only.
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/blockage_lift.tcl

# SCAN
export SCAN_CHAINS = clk_core:40-43 clk_ahb:44-44

# CLOCK TREE
export PRE_CTS_TCL = $(LEVEL_DIR)/cts_pre.tcl

# FINISHING
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_pre.tcl
