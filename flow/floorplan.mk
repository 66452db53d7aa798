# Carronade-TA floorplan settings

# The outline is worked out in outline.tcl from these figures. The cell area
# is the placed area of the frozen netlist (run r03), with scan, port
# registers and placement repair.
export OUTLINE_UTILIZATION = 54
export OUTLINE_ASPECT = 1.5
export OUTLINE_CELL_AREA = 8894
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export PIN_ORDER_FILE = $(FLOW_DIR)/pin_order.txt
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
