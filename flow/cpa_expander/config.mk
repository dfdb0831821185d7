CPA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export DESIGN_NAME = cpa_expander
export DESIGN_NICKNAME = cpa_expander
include $(CPA_ROOT)/flow/common.mk

export LEVEL_DIR = $(FLOW_DIR)/cpa_expander
export SDC_FILE = $(CONSTRAINTS_DIR)/cpa_expander.sdc
export FLOW_SDC = $(SDC_FILE)

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# OUTLINE
# Four bank pitches tall, so that each footprint RAM sits level with its bank. The width gives 52% of the free
# core to the cells of the first placement.
export DIE_AREA = 0 0 49.734 146.880
export CORE_AREA = 0 0.270 49.734 146.610
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PDN_TCL = $(FLOW_DIR)/common/pdn_partition.tcl
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export MAX_ROUTING_LAYER = M6

# LOOP FENCES
# None. A lane's pick loop closes through the shared lane buffer, and the lanes fenced at their footprint RAMs
# pulled it across the expander (run 011: setup -13.9 ps, 94 slew misses, 33% more wire).

# SCAN
export SCAN_CHAINS = clk_core:0-7
