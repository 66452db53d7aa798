# Carronade-TA clock tree settings

export CTS_BUF_LIST = $(shell cat $(TECH_DIR)/clock_cells.txt)
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
# Port budgets follow the built tree, so repair runs in POST_CTS_TCL once the
# SDC has been read again.
export SKIP_CTS_REPAIR_TIMING = 1

# Tree builder
# Clusters sized by the buffer's load alone spread over tens of um, and leaf
# wires that long were buffered again by the long-wire repair, on the far
# branches only, which clocked the south-east corner 50 ps late. Leaf clusters
# of 20 flops within 20 um and a buffer every 50 um on long segments keep the
# branches alike. Gates with fewer than 200 flops get no clustering from the
# builder, so flow/cts_gated_leaves.tcl rebuilds their trees after it. These
# arguments replace the flow's own, so all are given.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-sink_clustering_size 20 -sink_clustering_max_diameter 20 \
	-distance_between_buffers 50 -buf_list {$(CTS_BUF_LIST)}
