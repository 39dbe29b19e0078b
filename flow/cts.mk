# Iksano-ROI clock tree settings

# Clock tree
# A BUFx12 tree with M5 clock wires keeps the insertion delay near the planned 300 ps
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# The stock rule on the root nets is left off, and the post-tree hook puts
# double width and spacing on every upper clock net once repair is done.
# Leaf clusters of at most 10 sinks within 25 um keep the leaf wires short
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 25 \
	-repair_clock_nets -buf_list $(CTS_BUF_LIST) -apply_ndr none
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
# Port budgets follow the built tree, so time and repair after the SDC is read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export BLOCK_SDC = $(SDC_FILE)
# Keep 20 ps of hold margin, because a 10 ps margin left misses of up to
# 9.7 ps once the routed block was extracted
export HOLD_SLACK_MARGIN = 20

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl
