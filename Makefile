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

.PHONY: synth floorplan place cts route eco eco-repair eco-route final check-floorplan ci layout-picture check-shares scan-sim congestion setup-paths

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

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

# Post-route ECO on the routed database, before fill cells, in three sessions. The first
# extracts the parasitics in a session of its own (flow/eco_extract.tcl), then swaps
# threshold voltages only (flow/eco.tcl), which needs no new wire, and rewrites
# 5_2_route.odb. The second repairs slew, capacitance, setup and hold with buffers and
# sizing, legalizes only the new and resized cells, destroys the wires of the nets it
# touched and routes them globally (flow/eco_repair.tcl, into 5_2_eco_grt.odb). The third
# routes them in detail into 5_2_route.odb (flow/eco_route.tcl, also make eco-route), and
# a fourth swaps threshold voltages once more on that route's own parasitics (flow/eco.tcl).
# The second and third sessions run only with ECO_REPAIR=1. Sizing keeps each cell's
# threshold voltage: on run rc1's route it did not, and setup came out 54 ps worse (run x1).
# With it, on run h1's route, every slew pin was mended at each corner and setup read
# -34.7 ps against -30.2 ps with the swaps alone (run x2, runs/r16_clock_latency.rst). On
# run rel9's route the swaps alone left setup at -42.4 ps, hold at +8.7 ps at FF and no
# slew or capacitance violation; the repair round added 347 hold buffers for the 15 ps
# margin and 30 for setup, and after its route and swaps setup read -54.3 ps
# (runs/r22_slot_hold_terms.rst). The round is therefore off by default.
# ECO_DETAILED_ROUTE=0 stops before the third, and 5_2_route.odb then holds the swaps alone.
# The flow's fill stage runs again after the ECO; the stamps keep a second make from
# repeating a session on the same route.
ECO_STAMP = $(RESULTS)/5_2_route_eco.done
ECO_REPAIR_STAMP = $(RESULTS)/5_2_eco_repair.done
ECO_ROUTE_STAMP = $(RESULTS)/5_2_eco_route.done
ECO_REPAIR ?= 0
ECO_DETAILED_ROUTE ?= 1
eco: route
	if [ ! -f $(ECO_STAMP) ] || [ $(RESULTS)/5_1_grt.odb -nt $(ECO_STAMP) ]; then \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_extract && \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco && touch $(ECO_STAMP); \
	fi
	if [ "$(ECO_REPAIR)" = 1 ]; then \
		$(MAKE) --no-print-directory eco-repair; \
	else \
		echo "ECO: threshold-voltage swaps only (ECO_REPAIR=0)"; \
	fi

eco-repair:
	if [ ! -f $(ECO_REPAIR_STAMP) ] || [ $(ECO_STAMP) -nt $(ECO_REPAIR_STAMP) ]; then \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_2_eco_repair && \
		touch $(ECO_REPAIR_STAMP); \
	fi
	if [ "$(ECO_DETAILED_ROUTE)" = 1 ]; then \
		$(MAKE) --no-print-directory eco-route; \
	else \
		echo "ECO: detailed route skipped; 5_2_route.odb holds the threshold-voltage swaps alone"; \
	fi

eco-route:
	if [ ! -f $(ECO_ROUTE_STAMP) ] || [ $(ECO_REPAIR_STAMP) -nt $(ECO_ROUTE_STAMP) ]; then \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route && \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_swap \
			ECO_SPEF=5_2_eco_route.spef && \
		touch $(ECO_ROUTE_STAMP); \
	fi

# Clock buffers for the failing registers with room to capture later (flow/eco_skew.tcl),
# on the database that make eco left, then the ECO route and the swap session again.
# Not part of make eco or make signoff: on run v1's route it took setup from -9.6 to
# -8.0 ps at SS (runs/r17_vt_rounds.rst). Run make final afterwards.
.PHONY: eco-skew
eco-skew:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_skew.tcl RUN_LOG_NAME_STEM=5_2_eco_skew \
		ECO_SPEF=5_2_eco_route.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_skew_route
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_skew_swap \
		ECO_SPEF=5_2_eco_route.spef

# Fill, final database, DEF, netlist and GDS
final: eco
	$(ORFS) finish

check-floorplan:
	FLOORPLAN_DB=$(RESULTS)/2_1_floorplan.odb PLACED_DB=$(RESULTS)/3_3_place_gp.odb \
		FLOW_CONFIG=$(CURDIR)/flow/config.mk openroad -no_init -no_splash -exit $(CURDIR)/scripts/check_floorplan.tcl

# Overflow of a global route without congestion repair, by layer and region (development aid)
CONGEST_DB ?= $(RESULTS)/3_3_place_gp.odb
congestion:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/congestion.tcl RUN_LOG_NAME_STEM=congestion \
		CONGEST_DB=$(abspath $(CONGEST_DB)) CONGEST_OUT=$(WORK)/congestion
	python3 scripts/congestion_map.py $(WORK)/congestion/congestion.rpt

# Clock side of the failing setup paths at SS on a routed database: launch and capture
# arrivals, nominal skew, and the derate on the clock paths below their common point
# (development aid). The parser must also refuse a path without its capture clock pin.
PATHS_ODB ?= $(RESULTS)/6_final.odb
PATHS_SPEF ?=
setup-paths:
	PATHS_ODB=$(PATHS_ODB) PATHS_SPEF=$(PATHS_SPEF) PATHS_OUT=$(CURDIR)/build/setup_paths \
		openroad -no_init -no_splash -exit -threads 2 scripts/setup_paths.tcl
	python3 scripts/setup_paths.py build/setup_paths/setup_paths.rpt 1066.7
	! python3 scripts/setup_paths.py tests/cases/setup_paths_bad.rpt 1066.7 2>/dev/null
	echo "setup-paths: the parser refuses tests/cases/setup_paths_bad.rpt, as it should"

# Checks on every landing: function checks, case files, reset simulation,
# the flow through global placement with its checks, and the early sign-off
ci:
	scripts/ci.sh

# Clock-gated and SLVT shares of the final netlist, or of another one (SHARES_NETLIST)
SHARES_NETLIST ?= $(RESULTS)/6_final.v
check-shares:
	python3 scripts/netlist_shares.py $(SHARES_NETLIST)

# Layout picture of the final block, or of another DEF (LAYOUT_DEF) into another file (LAYOUT_PNG)
LAYOUT_DEF ?= $(RESULTS)/6_final.def
LAYOUT_PNG ?= runs/layout.png
layout-picture:
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_HOME) $(LAYOUT_DEF) $(LAYOUT_PNG)

# Hand-off views, from the final database unless VIEWS_DB and VIEWS_GDS name others
VIEWS_DB ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(RESULTS)/6_final.gds
VIEWS_DIR ?= $(CURDIR)/build/views
VIEWS_CORNERS = slow typical fast
VIEWS_MODES = func shift
VIEWS_LOGS = $(abspath $(VIEWS_DIR))/logs
VIEWS_RUN = $(ORFS) run LOG_DIR=$(VIEWS_LOGS) VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	VIEWS_SDC=$(VIEWS_LOGS)/func_model.sdc

# Project checks that follow the sign-off command
SIGNOFF_CHECKS = check-floorplan check-shares scan-sim gate-enable idle-power bank-slack clock-skew

.PHONY: views views-gds views-lef views-timing views-netlist views-sdc views-context views-pins signoff

views: views-gds views-lef views-timing views-netlist views-sdc views-context views-pins

views-gds:
	mkdir -p $(VIEWS_LOGS)
	cp $(VIEWS_GDS) $(VIEWS_DIR)/outcrop_sch.gds

views-lef:
	mkdir -p $(VIEWS_LOGS)
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views/write_abstract.tcl RUN_LOG_NAME_STEM=abstract

# Liberty model and SPEF, one session a corner. With several corners loaded, every
# model would get the slow corner's clock to output. write_timing_model counts a port's
# driving cell into every arc, so the models are written without it.
views-timing:
	mkdir -p $(VIEWS_LOGS)
	sed '/^[[:space:]]*set_driving_cell/d' constraints/func.sdc >$(VIEWS_LOGS)/func_model.sdc
	! grep -n set_driving_cell $(VIEWS_LOGS)/func_model.sdc
	for corner in $(VIEWS_CORNERS); do \
		$(VIEWS_RUN) VIEWS_CORNER=$$corner RUN_SCRIPT=$(CURDIR)/scripts/views/write_timing.tcl \
			RUN_LOG_NAME_STEM=timing_$$corner || exit 1; \
	done

views-netlist:
	mkdir -p $(VIEWS_LOGS)
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views/write_netlist.tcl RUN_LOG_NAME_STEM=netlist

views-sdc:
	mkdir -p $(VIEWS_LOGS)
	cp constraints/func.sdc $(VIEWS_DIR)/outcrop_sch_func.sdc
	cp constraints/shift.sdc $(VIEWS_DIR)/outcrop_sch_shift.sdc

# Context SDC of each mode, for chip integration, from the SPEF that views-timing wrote
views-context:
	mkdir -p $(VIEWS_LOGS)
	for mode in $(VIEWS_MODES); do \
		$(VIEWS_RUN) VIEWS_MODE=$$mode VIEWS_MODE_SDC=$(CURDIR)/constraints/$$mode.sdc \
			RUN_SCRIPT=$(CURDIR)/scripts/views/write_context.tcl RUN_LOG_NAME_STEM=context_$$mode || exit 1; \
	done

# Pins of the abstract against the pin order table of doc/integration.rst. The check must
# also fail on a copy with three pins moved, each for its own reason.
views-pins:
	mkdir -p $(VIEWS_LOGS)
	python3 scripts/check_pins_lef.py $(VIEWS_DIR)/outcrop_sch.lef doc/integration.rst
	sed -f tests/cases/pins_lef_bad.sed $(VIEWS_DIR)/outcrop_sch.lef >$(VIEWS_LOGS)/pins_bad.lef
	! python3 scripts/check_pins_lef.py $(VIEWS_LOGS)/pins_bad.lef doc/integration.rst >$(VIEWS_LOGS)/pins_bad.log
	for name in 'iss_uop\[0\] at' 'flush_valid is on the east' 'disp_ready at .* off the'; do \
		grep -q "FAIL $$name" $(VIEWS_LOGS)/pins_bad.log || { echo "views: the moved pins did not fail as '$$name'"; exit 1; }; \
	done
	echo "views: the pin check fails on the copy from tests/cases/pins_lef_bad.sed, as it should"

# Rebuild to GDS from an empty work folder, then run the sign-off command, the views
# and the project's own checks. A failed check does not stop the ones after it.
signoff:
	@start=$$(date +%s); \
	echo "signoff: start $$(date '+%F %T')"; \
	failed=; \
	if $(ORFS) clean_all && $(MAKE) --no-print-directory final; then \
		echo "signoff: signoff run signoff/outcrop_sch.toml"; \
		signoff run signoff/outcrop_sch.toml || failed="$$failed signoff"; \
		echo "signoff: scripts/reset_sim.sh"; \
		scripts/reset_sim.sh || failed="$$failed reset_sim"; \
		for target in views $(SIGNOFF_CHECKS); do \
			echo "signoff: make $$target"; \
			$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
		done; \
	else \
		failed=final; \
	fi; \
	end=$$(date +%s); \
	elapsed=$$((end - start)); \
	echo "signoff: end $$(date '+%F %T'), elapsed $$((elapsed / 3600))h $$((elapsed % 3600 / 60))m $$((elapsed % 60))s"; \
	if [ -n "$$failed" ]; then echo "signoff: FAILED:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# Clock-gate enables of the RTL against the plan's gate table, and the broken copies that
# must fail it (tests/cases/gate_*_bad.sed)
.PHONY: gate-enable
gate-enable:
	scripts/gate_enable_sim.sh

# Scan shift simulation of the final netlist
scan-sim:
	NETLIST=$(RESULTS)/6_final.v scripts/scan_shift_sim.sh

# Hop lengths and clock branch changes along each scan chain, on the final database or
# another one (SCAN_ODB), against the hop budget in scripts/scan_hops.tcl
.PHONY: scan-hops
SCAN_ODB ?= $(RESULTS)/6_final.odb
scan-hops:
	SCAN_ODB=$(SCAN_ODB) openroad -no_init -no_splash -exit -threads 2 scripts/scan_hops.tcl

.PHONY: idle-power bank-slack clock-skew

# Idle against full-load standard-cell power, from the idle and sustained runs on the final
# netlist or another one (POWER_NETLIST, POWER_ODB), with the shelf run's power beside them,
# into build/idle_power or POWER_OUT. A second measurement with the shelf dump opened late
# (tests/cases/idle_power_late_dump.sed) must fail on its negative figures.
POWER_NETLIST ?= $(RESULTS)/6_final.v
POWER_ODB ?= $(RESULTS)/6_final.odb
idle-power:
	POWER_NETLIST=$(POWER_NETLIST) POWER_ODB=$(POWER_ODB) scripts/idle_power.sh

# Select-to-port slack of each payload bank at the slow corner, on the final database or
# another one (BANK_ODB)
BANK_ODB ?= $(RESULTS)/6_final.odb
bank-slack:
	BANK_ODB=$(BANK_ODB) openroad -no_init -no_splash -exit -threads 2 scripts/bank_slack.tcl

# Clock arrival by group against the clock budgets, at the slow and the fast corner in
# a session each, on the final database or another one (SKEW_ODB)
SKEW_ODB ?= $(RESULTS)/6_final.odb
clock-skew:
	status=0; \
	for corner in slow fast; do \
		SKEW_ODB=$(SKEW_ODB) SKEW_CORNER=$$corner openroad -no_init -no_splash -exit -threads 2 scripts/clock_skew.tcl || status=1; \
	done; \
	exit $$status
