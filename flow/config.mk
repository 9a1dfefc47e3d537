# ============================================================================
# config.mk    OpenROAD-flow-scripts settings by stage
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR    := $(PROJECT_DIR)/flow
include $(FLOW_DIR)/sources.mk

export DESIGN_NAME     = wcb
export DESIGN_NICKNAME = wcb
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Libraries and macros
# ----------------------------------------------------------------------------

# LVT comes first, so flops and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT

MACRO_NAMES = fakeregfile_64x64 fakeregfile_32x46
MACRO_LIBS  = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Slow and fast corners, each with the macros' one typical view
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC sources its scan port file from the project root, where make runs
export SDC_FILE        = $(PROJECT_DIR)/constraints/wcb_func.sdc
export CONSTRAINTS_SDC = $(PROJECT_DIR)/constraints/wcb_func.sdc

# The flow leaves scan_en and scan_mode unheld, so that repair buffers them
export TEST_CONTROLS_FREE = 1

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VERILOG_FILES      = $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SYNTH_HDL_FRONTEND = slang

# Map at the slow corner for the 909 ps clock. The stock adder map and
# Yosys's own ABC pass give slow carry chains at this size.
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 909
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# Keep every module, so that cells carry their unit's name
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

export POST_SYNTH_TCL = $(FLOW_DIR)/synth_post.tcl

# ----------------------------------------------------------------------------
# Floorplan, macros and power grid
# ----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/place_skip_io_post.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/io_place.tcl
export IO_PLACER_H                   = M4 M6
export IO_PLACER_V                   = M5 M7
export PLACE_DENSITY                 = 0.62

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Buffers every 15 um along the tree's long segments keep each stage's input
# slew low and alike, which took the registers' skew at SS from 125 to
# 94 ps and the port registers' spread from 57 to 40 ps on the placement of
# run route-1 (run cts-5), for 22 more buffers
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -distance_between_buffers 15 -buf_list $(CTS_BUF_LIST)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl

# ----------------------------------------------------------------------------
# Repair margins
# ----------------------------------------------------------------------------

# Margins over the estimate-to-extraction error measured in run
# correlation-1, in ps at the repair's own corners
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN  = 18

# The ECO stage repairs on the routed database's own extraction, which gave
# the sign-off's figures within 0.1 ps of setup and 0.5 ps of hold on run
# route-3 (signoff-5), so its margins only cover that difference
export ECO_SETUP_MARGIN = 2
export ECO_HOLD_MARGIN  = 2

# Slew and capacitance repaired 20% inside the library limits, because the
# extracted slew of run route-1 was up to 21% over the placed estimate
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Signals on M2 to M7; M8 and M9 carry only the grid
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl

# The macros block M1 to M4, so clock nets on M4 went round them, and the
# DRAM and RwD heads east of the line-store columns were clocked up to 90 ps
# late (run grt-1). On M6 and M7 the clock crosses over the macros.
export MIN_CLK_ROUTING_LAYER = M6
