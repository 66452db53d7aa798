# Carronade-TA flow settings

export DESIGN_NAME = carronade_ta
export PLATFORM = asap7

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR = $(PROJECT_ROOT)/flow
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
TECH_DIR ?= $(abspath $(WORK_HOME))/tech
export PROJECT_ROOT TECH_DIR

ifeq ($(wildcard $(DESIGN_JSON)),)
  $(error $(DESIGN_JSON) not found)
endif
ifeq ($(wildcard $(TECH_DIR)/margins.mk),)
  $(error $(TECH_DIR) holds no technology set-up: run make tech from the project root)
endif

# Technology set-up
include $(TECH_DIR)/margins.mk
export LAYER_PARASITICS_FILE = $(TECH_DIR)/layer_rc.tcl
export TECH_VT_FILE = $(TECH_DIR)/vt.tcl

# Sources
READ_JSON := import json, os, sys; data = json.load(open(sys.argv[1])); print(" ".join(os.path.join(sys.argv[2], name) for name in data.get(sys.argv[3]) or []))
export VERILOG_FILES := $(shell python3 -c '$(READ_JSON)' $(DESIGN_JSON) $(PROJECT_ROOT) files)
export VERILOG_INCLUDE_DIRS := $(shell python3 -c '$(READ_JSON)' $(DESIGN_JSON) $(PROJECT_ROOT) inc)
export SYNTH_HDL_FRONTEND = slang

# Constraints
# The flow reads the functional SDC with scan_en free, so shift paths are timed
# at the core clock and get hold repair. Sign-off reads each mode's own file.
export SDC_FILE = $(PROJECT_ROOT)/constraints/carronade_ta_func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export SCAN_EN_FREE = 1

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Corners
# Synthesis maps at the slow corner. Repair sees both, with the macro's only
# view in each.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Vt mix
# LVT comes first, so flops, ties and clock buffers are LVT. SLVT is for
# critical paths only, and the placement check holds it to its cap.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 1250
# The stock adder map (FAx1, HAxp5) gives slow carry chains at this size.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))

# Floorplan
# The outline is worked out in outline.tcl from these figures. Replace the cell
# area with the synthesis count times 1.185 at RTL freeze.
export OUTLINE_UTILIZATION = 54
export OUTLINE_ASPECT = 1.5
export OUTLINE_CELL_AREA = 7700
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export PIN_ORDER_FILE = $(FLOW_DIR)/pin_order.txt
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
# The plan's region densities are 25 to 35%, well under the stock 60%.
export PLACE_DENSITY = 0.35
# Routability mode read the macro pin edges as overflow, inflated the cells
# threefold and diverged (GPL-0305). Congestion is judged at global route.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# Clock tree
export CTS_BUF_LIST = $(shell cat $(TECH_DIR)/clock_cells.txt)
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
# Port budgets follow the built tree, so repair runs in POST_CTS_TCL once the
# SDC has been read again.
export SKIP_CTS_REPAIR_TIMING = 1

# Repair margins at global route
# Other stages set their own from margins.mk in their hooks.
export SETUP_SLACK_MARGIN = $(SETUP_MARGIN_GRT)
export HOLD_SLACK_MARGIN = $(HOLD_MARGIN_GRT)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl

# Routing
# M8 and M9 carry the supply mesh only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M5
