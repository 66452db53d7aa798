# Carronade-TA build

DESIGN := carronade_ta
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/$(DESIGN)
DESIGN_JSON ?= design.json

# Four threads in every tool, so that runs repeat
override NUM_CORES := 4

ROOT := $(CURDIR)
WORK := $(abspath $(BUILD))
TECH := $(WORK)/tech
RESULTS := $(WORK)/results/asap7/$(DESIGN)/base
LOGS := $(WORK)/logs/asap7/$(DESIGN)/base
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

# The platform sets DONT_USE_CELLS itself, so the list must come on the command line.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	WORK_HOME=$(WORK) \
	NUM_CORES=$(NUM_CORES) \
	PROJECT_ROOT=$(ROOT) \
	DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	TECH_DIR=$(TECH) \
	DONT_USE_CELLS="$$(cat $(TECH)/dont_use.txt)"

SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) flow/config.mk constraints/carronade_ta_func.sdc $(TECH)/margins.mk
FLOORPLAN_INPUTS = flow/outline.tcl flow/pins.tcl flow/pin_order.txt flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_INPUTS = flow/port_registers.tcl flow/place_post.tcl flow/scan_stitch.tcl
CTS_INPUTS = flow/cts_pre.tcl flow/cts_post.tcl
ROUTE_INPUTS = flow/grt_pre.tcl

.PHONY: all tech synth floorplan global_place place cts route final check pin_order test-check clean
all: place

# Technology set-up
tech: $(TECH)/margins.mk

$(TECH)/margins.mk: flow/tech_setup.py flow/config.mk
	@echo "== technology set-up in $(TECH)"
	python3 flow/tech_setup.py --platform $(FLOW_HOME)/platforms/asap7 \
		--vt "$$(sed -n 's/^export ASAP7_USE_VT = //p' flow/config.mk)" \
		--slvt-cap 35 --period 1250 --out $(TECH)

# Stages
# Each stage starts again when its own scripts change, and ORFS redoes the later ones.
synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb: $(SYNTH_INPUTS)
	@echo "== synthesis"
	$(ORFS) clean_synth
	$(ORFS) synth

floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_INPUTS)
	@echo "== floorplan"
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

global_place: $(RESULTS)/3_3_place_gp.odb
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(PLACE_INPUTS)
	@echo "== global placement"
	rm -f $(RESULTS)/3_*
	$(ORFS) 3_3_place_gp

place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	@echo "== placement"
	$(ORFS) place

cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_INPUTS)
	$(ORFS) clean_cts
	$(ORFS) cts

route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(ROUTE_INPUTS)
	$(ORFS) clean_route
	$(ORFS) route

final: $(RESULTS)/5_route.odb
	$(ORFS) final

# Pin order, regenerated only when its script changes
pin_order: flow/pin_order.txt
flow/pin_order.txt: flow/pin_order.py
	python3 flow/pin_order.py > $@

# Floorplan and scan check on the latest placed database
CHECK_ODB ?= $(lastword $(wildcard $(RESULTS)/3_3_place_gp.odb $(RESULTS)/3_place.odb))
CHECK_PIN_ORDER ?= flow/pin_order.txt
check:
	@test -n "$(CHECK_ODB)" || { echo "check: no placed database under $(RESULTS)"; exit 1; }
	CHECK_ODB=$(CHECK_ODB) PIN_ORDER_FILE=$(CHECK_PIN_ORDER) TECH_VT_FILE=$(TECH)/vt.tcl \
	FLOW_CONFIG=flow/config.mk \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/check_floorplan.tcl

# The check must fail on a pin order with two east pins swapped
test-check:
	tests/cases/swapped_east_pins/run.sh $(MAKE) BUILD=$(BUILD)

clean:
	rm -rf $(WORK)
