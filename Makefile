# Outcrop-SCH build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK ?= $(CURDIR)/build/flow
RESULTS = $(WORK)/results/asap7/outcrop_sch/base
REPORTS = $(WORK)/reports/asap7/outcrop_sch/base

# The platform overwrites DONT_USE_CELLS in its own config, so the whole list goes on
# the command line. DFFHQx4 has no scan twin. The scan flops stay usable so that
# repair can size the ones that the flow inserts.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place check-floorplan ci layout-picture check-shares

synth:
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_stage.tcl RUN_LOG_NAME_STEM=2_check CHECK_STAGE=floorplan

place: floorplan
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_stage.tcl RUN_LOG_NAME_STEM=3_check CHECK_STAGE=place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_timing
	$(MAKE) --no-print-directory check-floorplan

check-floorplan:
	FLOORPLAN_DB=$(RESULTS)/2_1_floorplan.odb PLACED_DB=$(RESULTS)/3_3_place_gp.odb \
		FLOW_CONFIG=$(CURDIR)/flow/config.mk openroad -no_init -no_splash -exit $(CURDIR)/scripts/check_floorplan.tcl

# Checks on every landing: function checks, case files, reset simulation,
# the flow through global placement with its checks, and the early sign-off
ci:
	scripts/ci.sh

# Clock-gated and SLVT shares of the synthesized netlist
check-shares:
	python3 scripts/netlist_shares.py $(RESULTS)/1_2_yosys.v

# Layout picture of the placed block
layout-picture:
	mkdir -p build/picture
	openroad -no_init -no_splash -exit -threads 1 scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_HOME) build/picture/placed.def runs/layout_placed.png
