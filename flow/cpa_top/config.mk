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

# PLACEMENT
export MAX_ROUTING_LAYER = M7

# SCAN
export SCAN_CHAINS = clk_core:40-43 clk_ahb:44
