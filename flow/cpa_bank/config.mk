CPA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export DESIGN_NAME = cpa_bank
export DESIGN_NICKNAME = cpa_bank
include $(CPA_ROOT)/flow/common.mk

export LEVEL_DIR = $(FLOW_DIR)/cpa_bank
export SDC_FILE = $(CONSTRAINTS_DIR)/cpa_bank.sdc
export FLOW_SDC = $(SDC_FILE)

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# OUTLINE
# Height is fixed by the conflict RAM (28 um) and the row band above it. Width: 3394.9 um2 of cells at the
# starting placement (run 015's RTL) over 54% gives 6286.9 um2 of free core; 183.276 um leaves 6294.7 um2 (53.9%).
# At 181.116 um the start was 54.61%, outside 54% +/- 0.5.
export DIE_AREA = 0 0 183.276 36.720
export CORE_AREA = 0 0.270 183.276 36.450
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PDN_TCL = $(FLOW_DIR)/common/pdn_partition.tcl
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export MAX_ROUTING_LAYER = M6

# LOOP FENCES
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/fences_lift.tcl

# SCAN
export SCAN_CHAINS = clk_core:0-7

# CLOCK TREE
# The lookup's 64 entry gates sit in one band across its middle, and their gated roots at the tree's double
# spacing overflowed global routing there once the replay join had grown the lookup, so the bank's tree keeps the
# default rule. CTS_ARGS replaces the flow's arguments, which are repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_max_diameter 25 \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} -apply_ndr none
