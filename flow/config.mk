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
# The macros' clock gates are placed beside their clock pins and locked before global
# placement, and the other clock gates move to the centres of their sinks after it
# (flow/clock_gates.tcl).
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
# A gate whose sinks spread wider than this is split by location first, one copy of the
# gate for each piece of its sinks. Each queue entry's 37 registers lie in two groups
# up to 76 um apart, so its gate sat between them and the roots of the 25 entry clocks
# crossed the wakeup-select loop on double-spaced wires, among run c1's last router
# markers (runs/r15_gate_split.rst).
export CLOCK_GATE_SPLIT_UM = 60
# The scan pins go to the heights of their chains' bands, which the placement without
# pins gives (flow/scan_pins.tcl). The chains are stitched after global placement.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scan_pins.tcl
# One site of padding on each side of every cell in detailed placement only. Padding in
# global placement as well (run ms) spread the wakeup-select loop: -116.9 ps placed and
# -659.9 ps at global route, against -14.2 and -319.9 ps with padding in detailed
# placement only (run pX). Abutting cells with no padding at all (run vC) left the
# router too few ways into their pins.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export PLACE_DENSITY = 0.60
# The select's port multiplexers get three sites of padding on each side in every
# legalization (flow/select_padding.tcl): all of run b1's last router markers sat
# among them (runs/r13_route_b1.rst).
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/select_padding.tcl
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export SELECT_PAD_LEVELS = 4
export SELECT_PAD_SITES = 3
export SCAN_CHAINS = 8

# Clock tree
# SLVT buffers of x4 to x12. The sign-off derates every cell and net by 5% early and
# late, so each path pays a tenth of the clock latency that its launch and capture do
# not share, and the tree shares only the clock port: on run d2n's routed database the
# sinks sat 566 to 608 ps from the port at SS, and the 400 worst setup endpoints lost
# about 50 ps each to the derate. On run d2's placement the SLVT tree took the mean
# latency from 577 to 498 ps and the total setup slack before repair from -43.2 to
# -31.7 ns (runs/r16_clock_latency.rst). The tree builder balances the region and fine
# clock gates' branches with delay buffers; -balance_levels is obsolete in this version
# (CTS-0132) and was taken out. Repair waits for the re-read SDC (POST_CTS_TCL).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# The scan chains are stitched again by the tree's leaf clusters before hold repair
export SCAN_RESTITCH = 1
# The chain of delay buffers in front of the free flops' tree is fed from the macro
# tree's root buffer, and shortened by as many buffers as that buffer and its wire
# replace, rounded down (flow/post_cts.tcl). On run rc1's placement, before repair and
# after balancing, this took the worst setup slack from -72.5 to -59.7 ps and the total
# from -33.1 to -18.9 ns, with hold at SS unchanged at -39.4 ps and 40 more balancing
# buffers (95). One buffer fewer in the chain left the free flops early, and hold fell to -58 ps.
export CLOCK_SHARED_ROOT = 1
# The clock gates below the region gates can be moved up to the clock before the tree,
# each with the AND of both enables (flow/clock_flatten.tcl, flow/pre_cts.tcl). On run
# rel5's placement this took the free flops' clock from 518 to 368 ps, the tree stage
# from -22.6 to -15.0 ps and its hold cells from 1,270 to 300 (run w2,
# runs/r18_release.rst). It stays off until a whole run has taken it to sign-off.
export CLOCK_GATE_FLATTEN ?= 0
# The gated branches that the tree leaves early against the free flops get up to this
# many buffers of this master in front of their gates or branch roots before repair
# (flow/clock_balance.tcl).
export CLOCK_BALANCE_BUFFER = BUFx4_ASAP7_75t_SL
export CLOCK_BALANCE_MAX_BUFFERS = 4

# Setup repair after the tree. With the macro gates beside their macros and the other
# gates at the centres of their sinks, the tree of run q1 left -86.9 ps before repair,
# 87 ps of it skew between a free launch and a gated capture (runs/r08_clock_gates.rst).
export POST_CTS_SETUP_REPAIR = 1
# Passed as repair_timing's -max_iterations to each setup repair after the tree, at
# global route and in the ECO. It did not stop the repair at that count (runs e1 and s1
# logged 380 and 320 iterations, 23 and 14 minutes in run s1), so what bounds the repair
# in practice is TNS_END_PERCENT (runs/r08_clock_gates.rst).
export SETUP_REPAIR_ITERATIONS = 80
export HOLD_SLACK_MARGIN = 15

# Repair the worst tenth of the failing endpoints in each round. A repair of every
# endpoint after the first tree did not converge in half an hour.
export TNS_END_PERCENT = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
# Resistance-aware layer assignment takes the critical nets up to M6 and M7, where a um
# costs a fraction of M2 and M3's resistance. On the tree of run q1, before repair, it
# took the worst setup slack at global route from -219.7 to -106.0 ps and the total from
# -209.7 to -92.8 ns, and left M2 to M4 less crowded (runs/r08_clock_gates.rst).
export ENABLE_RESISTANCE_AWARE = 1

# Repair slew and capacitance to a fifth under the limits. Routed wires load the nets more
# than the estimates: on run d2n's routed database 56 pins broke the 320 ps slew limit
# at SS by up to 17%, the split clock gates' shared enables among the worst
# (runs/r16_clock_latency.rst).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Repair slew, capacitance, setup and hold again at global route, on its parasitics
export SKIP_INCREMENTAL_REPAIR = 0

# The clock nets are routed in detail without the tree's double-spacing rule
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route.tcl

# Post-route ECO (make eco)
# The repair round after the threshold-voltage swaps repairs setup on this share of the
# failing endpoints, and inserts hold buffers up to this share of the instance count.
# Both bound the nets that it touches and routes again. The detailed route is tried again
# up to ECO_ROUTE_ATTEMPTS times after a pin without access point (DRT-1231).
# The threshold-voltage swap session (flow/eco.tcl) goes through up to ECO_SWAP_ROUNDS
# rounds on the worst ECO_SWAP_PATHS paths of each failing endpoint, and takes back any
# swap that leaves hold under ECO_SWAP_HOLD_MARGIN ps at either corner.
export ECO_SWAP_ROUNDS ?= 20
export ECO_SWAP_PATHS ?= 3
export ECO_SWAP_HOLD_MARGIN ?= 5
# make eco-skew (flow/eco_skew.tcl): a failing register gets one ECO_SKEW_BUFFER in front
# of its clock pin if the paths that it launches keep ECO_SKEW_SETUP_ROOM ps at SS and
# its data and scan inputs keep ECO_SKEW_HOLD_ROOM_FF ps of hold at FF and
# ECO_SKEW_HOLD_ROOM_SS ps at SS, about the buffer's delay at each corner and 5 ps more.
export ECO_SKEW_BUFFER ?= BUFx4_ASAP7_75t_SL
export ECO_SKEW_SETUP_ROOM ?= 30
export ECO_SKEW_HOLD_ROOM_FF ?= 14
export ECO_SKEW_HOLD_ROOM_SS ?= 25
export ECO_TNS_END_PERCENT ?= 10
export ECO_HOLD_BUFFER_PERCENT ?= 1
export ECO_REPAIR_DESIGN ?= 1
export ECO_ROUTE_ATTEMPTS ?= 3

# Reports: the project writes its own (flow/report_timing.tcl)
export SKIP_REPORT_METRICS = 1
