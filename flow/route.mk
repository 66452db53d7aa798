# Carronade-TA routing settings

# Repair margins at global route
# Other stages set their own from margins.mk in their hooks.
export SETUP_SLACK_MARGIN = $(SETUP_MARGIN_GRT)
export HOLD_SLACK_MARGIN = $(HOLD_MARGIN_GRT)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl

# Global route
# With a sixth of M5 to M7 kept back, global route left 1,306 overflow after
# 15 passes over the macro columns beside channel AB; with all of their tracks
# given (flow/fastroute.tcl, read in grt_pre.tcl) it ends with none after 12.
# The router goes on with congestion, so that the incremental routes after
# repair finish and their tables show what is left; detailed route starts
# only when the log's last table shows no overflow.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# Detailed route
# Run r10 fell to 188 markers after 17 passes in two hours and then rose
# again. The router stops after 20 passes, so that a run that stalls still
# writes its routed database, and the markers left are judged by sign-off
# and listed, or taken up by the routed ECO. Run r18 was still falling at
# its last passes (92, 49, 47 markers at passes 18 to 20), so the router got
# four passes more. Run r20 still went from 44 to 23 markers at its last
# three passes, which took 1 to 10 minutes each, so it has six more; it stops
# sooner when no marker is left.
export DETAILED_ROUTE_END_ITERATION = 30

# M3 blockages beside the banks' pin edges
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/drt_pre.tcl
