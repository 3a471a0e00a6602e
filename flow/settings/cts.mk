# CLOCK TREE
export PRE_CTS_TCL = $(REPO_ROOT)/flow/hooks/cts_pre.tcl
# The stock tree puts the clock gates on a tree of their own and left the gated flops up to
# 350 ps ahead of the others at SS. Balancing levels across the gates brought the spread at
# the flops to 120 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list BUFx12f_ASAP7_75t_L
# Timing is repaired in POST_CTS_TCL, once the constraints are read again on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(REPO_ROOT)/flow/hooks/cts_post.tcl
export HOLD_SLACK_MARGIN = 10
# The flow's own constraints: the functional mode with scan_en free (constraints/flow.sdc).
export DS_FLOW_SDC = $(REPO_ROOT)/constraints/flow.sdc
# Lead of the macros' clock pins over the flops' mean arrival at the slow corner, in ps.
export DS_MACRO_LEAD = 60
