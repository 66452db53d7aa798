# Carronade-TA build

DESIGN := carronade_ta
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/$(DESIGN)
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# Four threads in every tool, so that runs repeat
override NUM_CORES := 4

ROOT := $(CURDIR)
WORK := $(abspath $(BUILD))
TECH := $(WORK)/tech
STAMPS := $(WORK)/stamps
RESULTS := $(WORK)/results/asap7/$(DESIGN)/base
LOGS := $(WORK)/logs/asap7/$(DESIGN)/base
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

# The platform sets DONT_USE_CELLS itself, so the list must come on the command line.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	WORK_HOME=$(WORK) \
	NUM_CORES=$(NUM_CORES) \
	PROJECT_ROOT=$(ROOT) \
	DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	TECH_DIR=$(TECH) \
	DONT_USE_CELLS="$$(cat $(TECH)/dont_use.txt)"

# Stage inputs
TECH_INPUTS = flow/tech_setup.py flow/config.mk
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) flow/config.mk constraints/carronade_ta_func.sdc
FLOORPLAN_INPUTS = flow/floorplan.mk flow/outline.tcl flow/pins.tcl flow/pin_order.txt flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/scan_swap.tcl
GLOBAL_PLACE_INPUTS = flow/place.mk flow/place_pre.tcl flow/port_registers.tcl flow/write_region.tcl flow/access_region.tcl flow/place_post.tcl flow/scan_stitch.tcl
PLACE_INPUTS = flow/place_repair.tcl
CTS_INPUTS = flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl flow/cts_gated_leaves.tcl flow/cts_balance.tcl
GRT_INPUTS = flow/route.mk flow/fastroute.tcl flow/grt_pre.tcl flow/grt_post.tcl flow/grt_slew.tcl scripts/grt_snapshot.tcl
ROUTE_INPUTS = flow/route.mk flow/drt_pre.tcl
ECO_INPUTS = flow/eco_extract.tcl flow/eco.tcl

.PHONY: all tech synth floorplan global_place place cts grt route eco final check test-check \
	four-state test-four-state test-gather-bytes scan-shift test-scan-shift handoff signoff own-checks \
	check-final test-check-final scan-shift-final rc-correlation test-rc-correlation stage-margin \
	test-stage-margin clock-report test-clock-report handoff-check test-handoff-check \
	ir-placed pin_order ci function early picture clean eco-cells eco-route FORCE
all: place

# Content stamps
# A stamp is rewritten only when the content of its stage's inputs changes, so
# a fresh checkout beside older results redoes only the stages that changed.
define stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@sha1sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "== $(1) inputs changed"; fi
endef
$(eval $(call stamp,tech,$(TECH_INPUTS)))
$(eval $(call stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call stamp,global_place,$(GLOBAL_PLACE_INPUTS)))
$(eval $(call stamp,place,$(PLACE_INPUTS)))
$(eval $(call stamp,cts,$(CTS_INPUTS)))
$(eval $(call stamp,grt,$(GRT_INPUTS)))
$(eval $(call stamp,route,$(ROUTE_INPUTS)))
$(eval $(call stamp,eco,$(ECO_INPUTS)))

# Technology set-up
# Only files whose content changed are replaced, so that the stages after it
# keep their results when the set-up comes out the same.
tech: $(TECH)/margins.mk
$(TECH)/margins.mk: $(STAMPS)/tech.sha
	@echo "== technology set-up in $(TECH)"
	rm -rf $(TECH).new
	python3 flow/tech_setup.py --platform $(FLOW_HOME)/platforms/asap7 \
		--vt "$$(sed -n 's/^export ASAP7_USE_VT = //p' flow/config.mk)" \
		--slvt-cap 35 --period 1250 --out $(TECH).new
	@mkdir -p $(TECH)
	@for file in $(TECH).new/*; do \
		cmp -s $$file $(TECH)/$${file##*/} || cp $$file $(TECH)/; \
	done
	rm -rf $(TECH).new

# Stages
# Each stage runs again when its own inputs or an earlier stage change. The
# do- targets of ORFS run one stage without looking at the dates of the others.
synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha $(TECH)/margins.mk
	@echo "== synthesis"
	$(ORFS) clean_synth
	$(ORFS) synth

floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	@echo "== floorplan"
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan

global_place: $(RESULTS)/3_3_place_gp.odb
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/global_place.sha
	@echo "== global placement"
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb $(STAMPS)/place.sha
	@echo "== resizing, detailed placement and setup repair"
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha
	@echo "== clock tree"
	$(ORFS) clean_cts
	$(ORFS) do-cts

# Routing
# Global route stops for a look at congestion and timing before the detailed
# route, which takes most of the run and uses more threads.
ROUTE_CORES := 8

grt: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.sha
	@echo "== global route"
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt

route: $(RESULTS)/5_3_fillcell.odb
$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/route.sha
	@echo "== detailed route and fill cells"
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell

# Routed ECO
# The last violations are repaired on the routed database, and the stages
# after it read the result.
eco: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(RESULTS)/5_3_fillcell.odb $(STAMPS)/eco.sha
	@echo "== routed ECO"
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(RESULTS)/5_4_eco.odb $@
	$(ORFS) do-5_route.sdc

# Routed ECO with new cells
# Hold buffers and slew repair on the routed database, with only the changed
# nets routed again. Not yet part of the chain to the final stage: its
# detailed route holds the whole design in memory, as the full route does, so
# it runs on four threads and only when no other route runs.
ECO_CELLS_CORES := 4
eco-cells: $(RESULTS)/5_route.odb
	@echo "== routed ECO with new cells"
	rm -f $(RESULTS)/5_4_eco_cells.odb
	$(ORFS) NUM_CORES=$(ECO_CELLS_CORES) run RUN_SCRIPT=$(ROOT)/flow/eco_cells.tcl RUN_LOG_NAME_STEM=5_4_eco_cells

# Route the nets of the router's markers again
# Not part of the chain to the final stage: its router holds the whole block
# in memory and sweeps the whole die at every pass, as a full route does.
eco-route: $(RESULTS)/5_3_fillcell.odb
	@echo "== routed ECO of the markers' nets"
	rm -f $(RESULTS)/5_4_eco_route.odb
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route

final: $(RESULTS)/6_final.odb
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	@echo "== fill, final report and GDS"
	$(ORFS) do-final do-gds

# Pin order, regenerated only when its script changes
pin_order: flow/pin_order.txt
flow/pin_order.txt: flow/pin_order.py
	python3 flow/pin_order.py > $@

# Floorplan and scan check on the placed database
CHECK_ODB ?= $(RESULTS)/3_place.odb
CHECK_PIN_ORDER ?= flow/pin_order.txt
# A routed database must hold the M3 blockages of the detailed route stage
CHECK_ROUTED ?= 0
check:
	@test -f "$(CHECK_ODB)" || { echo "check: no placed database at $(CHECK_ODB)"; exit 1; }
	CHECK_ODB=$(CHECK_ODB) PIN_ORDER_FILE=$(CHECK_PIN_ORDER) TECH_VT_FILE=$(TECH)/vt.tcl \
	FLOW_CONFIG=flow/config.mk SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) CHECK_ROUTED=$(CHECK_ROUTED) \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/check_floorplan.tcl

# The check must fail on a pin order with two east pins swapped, on a placed
# database with an input that has no buffer, on one with a cell inside a
# pin-edge blockage, on one with a write control register in channel AB and
# on one with a gate of a column C bank's read data in channel AB
test-check:
	tests/cases/swapped_east_pins/run.sh $(MAKE) BUILD=$(BUILD)
	CHECK_ODB=$(CHECK_ODB) tests/cases/unbuffered_input/run.sh $(MAKE) BUILD=$(BUILD)
	CHECK_ODB=$(CHECK_ODB) tests/cases/cell_in_pin_keepout/run.sh $(MAKE) BUILD=$(BUILD)
	CHECK_ODB=$(CHECK_ODB) tests/cases/write_control_astray/run.sh $(MAKE) BUILD=$(BUILD)
	CHECK_ODB=$(CHECK_ODB) tests/cases/access_gate_astray/run.sh $(MAKE) BUILD=$(BUILD)

# Four-state simulation
# No control output may be unknown after reset. The case removes a reset and
# must fail.
four-state:
	scripts/four_state_sim.sh
test-four-state:
	tests/cases/unreset_ready/run.sh

# Refused gather width
# Lint must pass at GATHER_BYTES = 32 and stop on the RTL's own error at 16.
test-gather-bytes:
	tests/cases/gather_bytes_refused/run.sh

# Scan shift simulation through every chain of a database
# The case cuts one chain in the netlist that the simulation wrote and must
# fail.
SCAN_ODB ?= $(RESULTS)/3_place.odb
scan-shift:
	SCAN_ODB=$(SCAN_ODB) scripts/scan_shift_sim.sh
test-scan-shift:
	tests/cases/broken_scan_chain/run.sh

# Checks of the final database
# Each runs in the flow's environment on the final database and its extracted
# parasitics, and the global-route snapshot that the flow keeps.
FINAL_ODB ?= $(RESULTS)/6_final.odb
FINAL_SPEF ?= $(RESULTS)/6_final.spef
SNAPSHOT := $(WORK)/grt_snapshot
# Flip-flop skew bound at either corner, derived in the specification's
# "Clocking" from the hold budget
CLOCK_SKEW_BOUND ?= 100
check-final:
	$(MAKE) --no-print-directory check CHECK_ODB=$(FINAL_ODB) CHECK_ROUTED=1
# The check must fail on a final database with a signal net moved onto M8,
# and on one without the M3 blockages beside the pin edges
test-check-final:
	FINAL_ODB=$(FINAL_ODB) tests/cases/signal_above_m7/run.sh $(MAKE) BUILD=$(BUILD)
	FINAL_ODB=$(FINAL_ODB) tests/cases/pin_track_unblocked/run.sh $(MAKE) BUILD=$(BUILD)
scan-shift-final:
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(FINAL_ODB)
rc-correlation:
	SNAPSHOT_DIR=$(SNAPSHOT) FINAL_ODB=$(FINAL_ODB) FINAL_SPEF=$(FINAL_SPEF) \
	RC_REPORT=$(ROOT)/runs/rc_correlation.txt \
	$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/rc_correlation.tcl RUN_LOG_NAME_STEM=rc_correlation
test-rc-correlation:
	tests/cases/rc_scaled_caps/run.sh
	tests/cases/rc_missing_nets/run.sh
stage-margin:
	SNAPSHOT_DIR=$(SNAPSHOT) FINAL_ODB=$(FINAL_ODB) FINAL_SPEF=$(FINAL_SPEF) \
	MARGIN_REPORT=$(ROOT)/runs/stage_margin.txt \
	$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/stage_margin.tcl RUN_LOG_NAME_STEM=stage_margin
test-stage-margin:
	tests/cases/margin_raised_slack/run.sh
# Both corners are reported before the target fails on either.
clock-report:
	failed=""; \
	for corner in slow fast; do \
		CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF=$(FINAL_SPEF) CLOCK_CORNER=$$corner \
		CLOCK_SKEW_BOUND=$(CLOCK_SKEW_BOUND) CLOCK_REPORT=$(ROOT)/runs/clock_$$corner.txt \
		$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_$$corner || failed="$$failed $$corner"; \
	done; \
	test -z "$$failed" || { echo "clock-report: failed at$$failed"; exit 1; }
test-clock-report:
	tests/cases/clock_no_tree/run.sh
	tests/cases/clock_tight_bound/run.sh
	tests/cases/clock_no_arrival/run.sh

# The project's own checks
# Each check and each of its failing cases runs even when another has failed,
# with its output in build/carronade_ta/checks, and the target fails if any did.
OWN_CHECKS = four-state test-four-state check-final test-check-final test-check scan-shift-final test-scan-shift \
	rc-correlation test-rc-correlation stage-margin test-stage-margin clock-report test-clock-report
own-checks:
	@mkdir -p $(WORK)/checks; failed=""; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check > $(WORK)/checks/$$check.log 2>&1; then \
			echo "own-checks: $$check passed"; \
		else \
			echo "own-checks: $$check FAILED, see $(WORK)/checks/$$check.log"; failed="$$failed $$check"; \
		fi; \
	done; \
	test -z "$$failed" || { echo "own-checks: failed:$$failed"; exit 1; }

# Hand-off views of the final database
handoff: $(RESULTS)/6_final.odb
	HANDOFF_ODB=$(RESULTS)/6_final.odb HANDOFF_SPEF_SLOW=$(RESULTS)/6_final.spef \
	HANDOFF_SPEF_FAST=$(RESULTS)/6_final.spef HANDOFF_GDS=$(RESULTS)/6_final.gds \
	HANDOFF_DIR=$(WORK)/handoff scripts/handoff_views.sh $(ORFS)

# Static IR drop estimate on a placed database
# A design-time estimate with an earlier sign-off run's instance power, not the
# sign-off's IR check.
IR_ODB ?= $(RESULTS)/3_place.odb
IR_POWER ?= $(SIGNOFF_OUT)/power/instances.tsv
ir-placed:
	@mkdir -p $(WORK)/ir_placed
	IR_ODB=$(IR_ODB) IR_POWER=$(IR_POWER) IR_DIR=$(WORK)/ir_placed \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/ir_placed.tcl 2>&1 | tee $(WORK)/ir_placed/ir_placed.log

# Read-back check of the hand-off views
# The views are read back once each and held to the RTL's ports and the die.
# The case removes a pin from the LEF and flips a pin's direction in the LEF
# and in the fast Liberty, and the check must fail on those views.
HANDOFF_CHECK_DIR ?= $(WORK)/handoff
handoff-check:
	HANDOFF_DIR=$(HANDOFF_CHECK_DIR) HANDOFF_ODB=$(RESULTS)/6_final.odb FLOW_HOME=$(FLOW_HOME) \
	scripts/handoff_check.sh $(ORFS)
test-handoff-check:
	HANDOFF_DIR=$(WORK)/handoff tests/cases/handoff_flipped_pins/run.sh $(MAKE) BUILD=$(BUILD)

# Sign-off checks of the function: lock, design, bench, coverage and mutants
# One core: with four, a bench compile beside the flow once failed on a
# precompiled header that another job had not finished writing. They run beside
# the flow in CI, so the wall time stays the flow's.
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 1 \
		--out build/signoff/function

# Whole sign-off
# Rebuilds every stage to GDS, then runs the sign-off command in both modes
# beside the project's own checks, and then the hand-off views. The sign-off
# verdict and the own checks are both reported before the target fails on
# either. The line calls make by name, not as $(MAKE), so that make -n does
# not run it.
SIGNOFF_OUT := build/signoff/$(DESIGN)
signoff: $(RESULTS)/6_final.odb
	{ signoff run $(SIGNOFF_CONFIG) -j $(ROUTE_CORES) --record --out $(SIGNOFF_OUT); echo $$? > $(WORK)/signoff.status; } & \
	make --no-print-directory own-checks; echo $$? > $(WORK)/own_checks.status; \
	wait
	make --no-print-directory handoff handoff-check test-handoff-check
	@echo "signoff: sign-off command exit $$(cat $(WORK)/signoff.status), own checks exit $$(cat $(WORK)/own_checks.status)"
	@test "$$(cat $(WORK)/signoff.status)" = 0 -a "$$(cat $(WORK)/own_checks.status)" = 0

# Constraints and taps on the placed database
early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb -j $(NUM_CORES)

# Layout picture of the placed database
PICTURE_STAGE ?= 3_place
picture:
	cd $(RESULTS) && PICTURE_ODB=$(PICTURE_STAGE).odb PICTURE_BOXES=$(WORK)/$(PICTURE_STAGE).boxes \
		openroad -no_init -no_splash -exit $(ROOT)/scripts/layout_boxes.tcl
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(WORK)/$(PICTURE_STAGE).boxes $(WORK)/$(PICTURE_STAGE).png

# Continuous integration
# The function checks run beside the flow, which keeps the wall time near the
# flow's own.
ci:
	@mkdir -p build
	@echo "== function checks in the background"
	$(MAKE) --no-print-directory function > build/ci_function.log 2>&1 & function_pid=$$!; \
	$(MAKE) --no-print-directory place && \
	$(MAKE) --no-print-directory check && \
	$(MAKE) --no-print-directory test-check && \
	$(MAKE) --no-print-directory early && \
	$(MAKE) --no-print-directory four-state && \
	$(MAKE) --no-print-directory test-four-state && \
	$(MAKE) --no-print-directory test-gather-bytes && \
	$(MAKE) --no-print-directory scan-shift && \
	$(MAKE) --no-print-directory test-scan-shift; flow_status=$$?; \
	wait $$function_pid; function_status=$$?; \
	echo "== function checks"; cat build/ci_function.log; \
	echo "CI: flow exit $$flow_status, function exit $$function_status"; \
	test $$flow_status -eq 0 -a $$function_status -eq 0

clean:
	rm -rf $(WORK)
