export PLATFORM = asap7
export FLOW_DIR = $(CPA_ROOT)/flow
export CONSTRAINTS_DIR = $(CPA_ROOT)/constraints

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
# The level's RTL is the file list of its design description, which sign-off reads too.
LEVEL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(CPA_ROOT)/designs/$(DESIGN_NAME).json)
export VERILOG_FILES = $(addprefix $(CPA_ROOT)/,$(LEVEL_FILES))
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Timing corners for repair: SS and FF, each with the macros' only (typical) view.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/common/rc.tcl

# FLOORPLAN
# Every macro is placed by script. The automatic placer then only finds them fixed, and any halo of its own
# would reject a macro flush to the edge.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
# West and east pins stay on M4. Banks are stacked at 36.72 um, a multiple of the M4 pitch (0.048 um) but not
# of the M6 pitch (0.064 um), so M6 pins would leave some copies off the top's tracks.
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/supply_connect.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/common/supply_connect.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
# Repair aims 10% under the slew limits, which routed wires exceeded by up to 2.4%.
export SLEW_MARGIN = 10
export TNS_END_PERCENT = 100

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/common/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/common/cts_post.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Leaf clusters of 50 um left a few flops at 72 ps of clock slew at TT (limit 60).
export CTS_CLUSTER_DIAMETER = 25

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/route_pre.tcl

# FINISHING
export GDS_ALLOW_EMPTY = fake.*
