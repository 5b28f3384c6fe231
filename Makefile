# Jird-MVRE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
NUM_CORES ?= 8

BUILD := $(CURDIR)/build
PLATFORM_COPY := $(BUILD)/platform/asap7
WORK := $(BUILD)/flow
INPUTS := $(WORK)/inputs
RESULTS := $(WORK)/results/asap7/jird_mvre/base
REPORTS := $(WORK)/reports/asap7/jird_mvre/base
LOGS := $(WORK)/logs/asap7/jird_mvre/base
RTL_DIR ?= $(CURDIR)/rtl
SIGNOFF_CONFIG := signoff/jird_mvre.toml
PLACED := $(RESULTS)/3_place.odb
FINAL := $(RESULTS)/6_final

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so it is barred here, on make's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(INPUTS)/flow/config.mk \
	WORK_HOME=$(WORK) \
	PLATFORM_DIR=$(PLATFORM_COPY) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)' \
	JIRD_TEST_FREE=1 \
	PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/final_pre.tcl

.PHONY: all platform inputs synth floorplan place cts grt route eco do-eco final gds signoff views pin-tables cells check-floorplan early ci-flow ci timing routed-timing image layout-image drc-map density-map clean-flow check-reset-crossings route-check-self-test

all: final

# Reduced-stack platform copy
platform:
	$(PYTHON) flow/reduced_stack.py --out $(PLATFORM_COPY)

# Flow inputs, copied by content
inputs:
	flow/sync_inputs.sh $(CURDIR) $(RTL_DIR) $(INPUTS) $(RESULTS)

# Flow stages
# Synthesis loads all three Vt flavours, so that the database carries the SLVT cells' LEF for the repair steps, and bars SLVT from the mapping. Up to run 38 synthesis was given LVT and RVT only, and the database then held no SLVT masters, so no repair step could use them.
synth: platform inputs
	$(ORFS) DONT_USE_CELLS='$(DONT_USE) *_ASAP7_75t_SL' synth
	$(MAKE) --no-print-directory cells

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

# Metrics reports take minutes a stage at this size, so only the final stage writes them.
cts: place
	$(ORFS) SKIP_REPORT_METRICS=1 cts

grt: cts
	$(ORFS) SKIP_REPORT_METRICS=1 grt

route: grt
	$(ORFS) SKIP_REPORT_METRICS=1 route

# Repair on the routed database
# The ECO reads 5_2_route.odb and writes 5_4_eco.odb, whose copy replaces 5_route.odb as the finish stage's input. The finish stage still reads 5_route.sdc from the route stage.
ECO_RESULT := $(RESULTS)/5_4_eco.odb

ECO_LAST_RESULT := $(RESULTS)/5_6_eco_last.odb

eco: route
	$(MAKE) --no-print-directory $(ECO_RESULT)
	$(MAKE) --no-print-directory $(ECO_LAST_RESULT)

$(ECO_RESULT): $(RESULTS)/5_2_route.odb
	$(MAKE) --no-print-directory do-eco

# Threshold swaps for the hold and slew misses that sign-off's extraction finds and the flow's does not (flow/eco_last.tcl). Their result replaces 5_route.odb.
$(ECO_LAST_RESULT): $(ECO_RESULT) $(INPUTS)/flow/eco_last.tcl
	$(ORFS) run RUN_SCRIPT=$(INPUTS)/flow/eco_last.tcl RUN_LOG_NAME_STEM=5_6_eco_last $(ECO_SETTINGS)
	cp $(ECO_LAST_RESULT) $(RESULTS)/5_route.odb

# ECO alone, on the routed database in build/
# Three sessions: repair, the whole design routed again, and threshold swaps on the new routes (flow/eco_vt.tcl), which change no wire. The swaps leave alone every cell on a path with less than 20 ps of hold slack at FF, because without that guard run 43's trial broke hold on 8 endpoints (-15.7 ps).
# Setup repair is bounded to 100 rounds and hold repair to 100 passes, because at global route the repairs spent up to an hour on single endpoints that they could not mend (runs 23 and 32). The global router gets 10 congestion rounds, because the kept wires fill the neighbor stores and further rounds there only move the new guides about.
# ECO_REROUTE = all routes the whole design again from its guides, at the stock iteration count. ECO_REROUTE = changed, which kept the other wires and routed the changed nets up to ECO_ROUTE_ITERATIONS, is refused by flow/eco.tcl, because the repair session's extraction re-encodes the kept wires without the router's patch shapes.
ECO_REROUTE ?= all
ECO_ROUTE_ITERATIONS ?= 12
# The repair runs with a 20 ps setup margin and a 20% slew margin, because it times the changed nets on placement estimates and the reroute then moves them: in run 42 setup went from +0.3 ps estimated to -20.7 ps on the ECO's own extraction of the new routes, and slew violations from 34 to 80.
# Sign-off read hold 10.8 ps worse than the flow on run 45's worst scan-input path, so the last swaps aim at 12 ps of hold slack in the flow's view.
ECO_LAST_HOLD_PS ?= 12
ECO_SETTINGS := JIRD_ECO_INPUT=5_2_route.odb JIRD_ECO_SETUP_ITERATIONS=100 JIRD_ECO_HOLD_PASSES=100 \
	JIRD_ECO_GLOBAL_ITERATIONS=10 JIRD_ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_ITERATIONS) JIRD_ECO_REROUTE=$(ECO_REROUTE) \
	SETUP_SLACK_MARGIN=20 SLEW_MARGIN=20 JIRD_ECO_VT_HOLD_GUARD_PS=20 JIRD_ECO_VT_ITERATIONS=200 JIRD_ECO_MAX_WIRE_UM=150 \
	JIRD_ECO_LAST_HOLD_PS=$(ECO_LAST_HOLD_PS) JIRD_ECO_LAST_SETUP_GUARD_PS=30

do-eco: inputs
	$(ORFS) run RUN_SCRIPT=$(INPUTS)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_repair JIRD_ECO_STEP=repair $(ECO_SETTINGS)
	$(ORFS) run RUN_SCRIPT=$(INPUTS)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_route JIRD_ECO_STEP=route $(ECO_SETTINGS)
	$(ORFS) run RUN_SCRIPT=$(INPUTS)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_eco_vt $(ECO_SETTINGS)
	cp $(ECO_RESULT) $(RESULTS)/5_route.odb
	rm -f $(ECO_LAST_RESULT)

# Fill, final report and GDS
# make final runs the routed ECO between route and finish, for the setup, hold and slew that only the routed parasitics show (run 41: setup -52.2 ps at SS after routing against -3.3 ps at global route). ECO=0 gives the finish stage the route stage's own layout, which is put back in place first, because an earlier ECO's copy would otherwise be taken as up to date. Routing only the changed nets grew past 27 GB a fifth of the way across the die on run 30's copy, so the ECO routes the whole design again.
ECO ?= 1
final: $(if $(filter 1,$(ECO)),eco,route)
ifneq ($(ECO),1)
	cmp -s $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb || cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb
endif
	$(ORFS) finish

gds: final

# Sign-off on the final layout
# Every check runs even when an earlier one fails (make -k), and the target fails if any of them did.
FINAL_CHECKS := signoff-full check-scan-shift check-four-state check-gds-layers check-vt-share check-clock-tree check-utilization
.PHONY: $(FINAL_CHECKS)

signoff: final
	$(MAKE) --no-print-directory -k $(FINAL_CHECKS)

# Give SIGNOFF_ARGS=--record to renew runs/signoff.csv after a change that moves the figures.
signoff-full:
	signoff run $(SIGNOFF_CONFIG) -j 8 --out build/signoff/full $(SIGNOFF_ARGS)

check-scan-shift:
	PLATFORM_DIR=$(PLATFORM_COPY) scripts/check_scan_shift $(FINAL).v --model macros/fakeregfile_128x64.v

check-four-state:
	$(PYTHON) scripts/check_four_state

# Core reset into the ring node, on the RTL
check-reset-crossings:
	$(PYTHON) scripts/check_reset_crossings

check-gds-layers:
	$${PYTHON_EXE:?PYTHON_EXE must name a Python with the klayout module} scripts/check_gds_layers $(FINAL).gds

check-vt-share:
	$(PYTHON) scripts/check_vt_share $(FINAL).def

check-clock-tree:
	PLATFORM_DIR=$(PLATFORM_COPY) scripts/check_clock_tree $(FINAL).odb --spef $(FINAL).spef

check-utilization:
	JIRD_ODB=$(FINAL).odb JIRD_PLATFORM=$(PLATFORM_COPY) JIRD_CONFIG=$(INPUTS)/flow/config.mk \
		openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/check_floorplan.tcl

# Self-test of the route check (flow/route_check.tcl) on the flow's stock gcd design, in a folder of its own
route-check-self-test:
	scripts/route_check_self_test $(BUILD)/route_check_self_test

# Hand-off views
# Each corner's timing view is written in a session of its own, so that the fast view does not take the slow clock-to-output.
# The views are built from the final results as they stand and never start the flow. Give VIEWS_RESULTS to build them from another run's results.
# Every check runs even when an earlier one fails, and the target fails at the end if any of them did.
HANDOFF := $(BUILD)/handoff
VIEWS_RESULTS ?= $(RESULTS)
VIEWS_FINAL := $(VIEWS_RESULTS)/6_final
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEWS_ORFS = $(ORFS) RESULTS_DIR=$(VIEWS_RESULTS) JIRD_VIEWS=$(HANDOFF)
VIEWS_FAILED := $(HANDOFF)/checks/failed.txt
KLAYOUT_PYTHON = $${PYTHON_EXE:?PYTHON_EXE must name a Python with the klayout module}

views: platform inputs
	@for kind in odb def gds spef v; do test -f $(VIEWS_FINAL).$$kind || { echo "views: $(VIEWS_FINAL).$$kind not found, run make final first"; exit 1; }; done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/checks
	touch $(VIEWS_FAILED)

	# Copy the layout, the parasitics and the files of the setup, and look for shapes above M7
	cp $(VIEWS_FINAL).gds $(HANDOFF)/jird_mvre.gds
	cp $(VIEWS_FINAL).spef $(HANDOFF)/jird_mvre.spef
	cp flow/pin_order.cfg flow/reduced_stack.py $(HANDOFF)/
	$(KLAYOUT_PYTHON) scripts/check_gds_layers $(HANDOFF)/jird_mvre.gds | tee $(HANDOFF)/checks/gds_layers.txt \
		|| echo gds_layers >> $(VIEWS_FAILED)

	# Write and check the abstract, with and without the outline on the overlap layer, and list the pins
	$(KLAYOUT_PYTHON) scripts/write_abstract $(VIEWS_FINAL).def $(HANDOFF)/jird_mvre.lef
	$(KLAYOUT_PYTHON) scripts/write_abstract $(VIEWS_FINAL).def $(HANDOFF)/jird_mvre_overlap.lef --overlap
	$(KLAYOUT_PYTHON) scripts/check_abstract $(HANDOFF)/jird_mvre.lef $(VIEWS_FINAL).def | tee $(HANDOFF)/checks/abstract.txt \
		|| echo abstract >> $(VIEWS_FAILED)
	$(KLAYOUT_PYTHON) scripts/check_abstract $(HANDOFF)/jird_mvre_overlap.lef $(VIEWS_FINAL).def | tee $(HANDOFF)/checks/abstract_overlap.txt \
		|| echo abstract_overlap >> $(VIEWS_FAILED)
	$(PYTHON) scripts/pin_tables $(VIEWS_FINAL).def --csv $(HANDOFF)/jird_mvre_pins.csv --rst $(HANDOFF)/checks/pin_tables.rst

	# Write the timing model of each corner, the netlists and the port timing of the routed database
	for corner in $(VIEW_CORNERS); do \
		$(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			JIRD_CORNER=$$corner JIRD_SDC=$(CURDIR)/constraints/func.sdc || exit 1; \
	done

	# Resolve the clock reference of each mode's constraints
	for mode in $(VIEW_MODES); do \
		$(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/write_mode_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode \
			JIRD_MODE=$$mode JIRD_SDC=$(CURDIR)/constraints/$$mode.sdc || exit 1; \
	done

	# Compare each model with the routed timing of its corner
	# The resets are not judged. They are bounded by a maximum delay that ignores the clock's latency, which the model turns into a setup arc against the clock pin.
	for corner in $(VIEW_CORNERS); do \
		$(PYTHON) scripts/check_timing_model --corner $$corner --model $(HANDOFF)/jird_mvre_$$corner.lib \
			--routed $(HANDOFF)/checks/ports_routed_$$corner.tsv --wrapper $(HANDOFF)/checks/model_top.v \
			--sdc $(HANDOFF)/checks/ports_$$corner.sdc --libs $(HANDOFF)/checks/libraries_$$corner.txt \
			--report $(HANDOFF)/checks/timing_model_$$corner.tsv --skip core_rst_n --skip ring_rst_n \
			| tee $(HANDOFF)/checks/timing_model_$$corner.txt \
			|| echo timing_model_$$corner >> $(VIEWS_FAILED); \
	done
	ls -l $(HANDOFF)
	@if [ -s $(VIEWS_FAILED) ]; then echo "views: failed checks: $$(tr '\n' ' ' < $(VIEWS_FAILED))"; exit 1; fi
	@echo "views: every check passed"

# Pin tables of the integration notes, from the final DEF
PIN_TABLES_SOURCE ?= the final database
pin-tables:
	$(PYTHON) scripts/pin_tables $(VIEWS_FINAL).def --rst doc/integration_pins.rst --source "$(PIN_TABLES_SOURCE)"

# Cell count by unit
cells:
	JIRD_ODB=$(RESULTS)/1_synth.odb openroad -no_init -no_splash -exit scripts/cells_by_unit.tcl \
		| tee $(REPORTS)/cells_by_unit.txt

# Floorplan and scan targets on the placed database
check-floorplan:
	JIRD_ODB=$(PLACED) JIRD_PLATFORM=$(PLATFORM_COPY) JIRD_CONFIG=$(INPUTS)/flow/config.mk \
		openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/check_floorplan.tcl

# Constraints and taps before routing
early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED)

# CI entry point: placement at 8 threads, then the early sign-off run and the floorplan check
ci-flow:
	$(MAKE) --no-print-directory place NUM_CORES=8
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan

clean-flow:
	rm -rf $(WORK)

# Placed timing at SS
timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing \
		JIRD_SDC=$(CURDIR)/constraints/func.sdc

# Timing at global route, both corners
routed-timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_routed_timing.tcl RUN_LOG_NAME_STEM=routed_timing \
		JIRD_SDC=$(CURDIR)/constraints/func.sdc

# Placement picture
image:
	JIRD_ODB=$(PLACED) JIRD_SHAPES=$(REPORTS)/placement_shapes.txt \
		openroad -no_init -no_splash -exit scripts/placement_image.tcl
	klayout -b -r scripts/placement_image.py -rd shapes=$(REPORTS)/placement_shapes.txt -rd png=runs/placement.png

# Where the detailed router's violations lie
drc-map:
	scripts/drc_map $(REPORTS)/5_route_drc.rpt

# Cell density by area, on the database given as DENSITY_ODB
DENSITY_ODB ?= $(RESULTS)/5_1_grt.odb
density-map:
	JIRD_ODB=$(DENSITY_ODB) openroad -no_init -no_splash -exit scripts/density_map.tcl

# Routed layout picture, with the cells shaded by unit
LAYOUT_TITLE ?= jird_mvre, final database
layout-image:
	mkdir -p $(REPORTS)
	JIRD_ODB=$(VIEWS_FINAL).odb JIRD_SHAPES=$(REPORTS)/layout_shapes.txt \
		openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/layout_image.tcl
	klayout -b -r scripts/layout_image.py -rd shapes=$(REPORTS)/layout_shapes.txt -rd png=runs/layout.png -rd "title=$(LAYOUT_TITLE)"

# Continuous integration: sources, bench, coverage and mutants, the reset crossing check, then the flow through placement
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_bench
	$(MAKE) --no-print-directory check-reset-crossings
	$(MAKE) --no-print-directory ci-flow
