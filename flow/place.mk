# Carronade-TA placement settings

# The plan's region densities are 25 to 35%, well under the stock 60%.
export PLACE_DENSITY = 0.35
# Routability mode read the macro pin edges as overflow, inflated the cells
# threefold and diverged (GPL-0305). Congestion is judged at global route.
export GPL_ROUTABILITY_DRIVEN = 0
# The stock step ceiling of 1.05 diverged on the 291.6 um core (GPL-0307, with
# the east port band's overflow rising again), so the step is held to 1.0.
export MAX_PLACE_STEP_COEF = 1.0
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
