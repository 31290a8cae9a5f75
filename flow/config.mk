# Outcrop-SCH flow settings

# Design
export DESIGN_NAME = outcrop_sch
export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_DIR = $(PROJECT_DIR)/flow

# Sources from design.json
DESIGN_JSON = $(wildcard $(PROJECT_DIR)/design.json)
DESIGN_FILES := $(if $(DESIGN_JSON),$(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))"))
DESIGN_INCLUDES := $(if $(DESIGN_JSON),$(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['inc'] or []))"))
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export VERILOG_INCLUDE_DIRS := $(addprefix $(PROJECT_DIR)/,$(DESIGN_INCLUDES))
export SYNTH_HDL_FRONTEND = slang

# Constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc
export SHIFT_SDC = $(PROJECT_DIR)/constraints/shift.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1066.7

# Payload and shelf tag macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners
# LVT gives the flops and the clock tree, SLVT is for repair.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PORT_DRIVER_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PORT_DRIVER_FAST)

# The SDC drives every port from BUFx2_ASAP7_75t_R, an RVT cell that the design does not use.
PORT_DRIVER_SLOW = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
PORT_DRIVER_FAST = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# Synthesis
# With the stock adder map and the ABC pass inside synth, the shelf pointers missed
# the period by 676 ps at synthesis. Without them the design met it with 102 ps left.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
export FLOORPLAN_UTILIZATION = 48
export FLOORPLAN_ASPECT_RATIO = 1.6
export CORE_MARGIN = 2.16
# The core outline fixed at RTL freeze (commit c446487), which 48% gave then
export FROZEN_CORE_WIDTH = 176.364
export FROZEN_CORE_HEIGHT = 110.160
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
# One site of padding on each side of every cell, in global and detailed placement.
# Abutting cells left the router too few ways into their pins: in run vC, with no
# padding and the platform's density of 0.60, the cells crowded the middle of the die,
# the west edge stayed nearly empty, and detailed routing left 16,825 violations after
# two rounds. The padding takes the cells from about 43% of the free area to about 55%,
# so the density of 0.62 spreads them over the whole core.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export PLACE_DENSITY = 0.62
export SCAN_CHAINS = 8

# Clock tree
# LVT buffers of x4 to x12 (the first Vt named gives the clock tree). The tree builder
# balances the region and fine clock gates' branches with delay buffers; -balance_levels
# is obsolete in this version (CTS-0132) and was taken out. Repair waits for the re-read
# SDC (POST_CTS_TCL).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# Setup repair after the tree went from -96.7 to about -32 ps in two and a half
# hours without converging. Most of the loss is skew between the gated and the free
# branches of the tree, so repair waits for a tree built for it and is left out here.
export POST_CTS_SETUP_REPAIR = 0
export HOLD_SLACK_MARGIN = 15

# Repair the worst tenth of the failing endpoints in each round. A repair of every
# endpoint after the first tree did not converge in half an hour.
export TNS_END_PERCENT = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# No timing repair at global route either, until the tree's skew is fixed
export SKIP_INCREMENTAL_REPAIR = 1

# Reports: the project writes its own (flow/report_timing.tcl)
export SKIP_REPORT_METRICS = 1
