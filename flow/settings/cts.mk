# CLOCK TREE
export PRE_CTS_TCL = $(REPO_ROOT)/flow/hooks/cts_pre.tcl
# With the stock arguments the gated flops were up to 350 ps ahead of the others at SS. With
# sink clustering and BUFx12f the flops spread over about 150 ps (runs/clock-tree-study.rst).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_L
# Timing is repaired in POST_CTS_TCL, once the constraints are read again on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(REPO_ROOT)/flow/hooks/cts_post.tcl
export HOLD_SLACK_MARGIN = 10
# The flow's own constraints: the functional mode with scan_en free (constraints/flow.sdc).
export DS_FLOW_SDC = $(REPO_ROOT)/constraints/flow.sdc
# Clock gates whose flops spread over more than this many um (half-perimeter) get a copy for
# each group of flops (flow/hooks/clone_gates.tcl). At 40 um the skew at the flops fell from
# 152 to 114 ps at SS and no port register stayed beyond 5% of the period at FF
# (runs/clock-tree-study.rst).
export DS_GATE_SPAN = 40
# Tree nets whose loads spread over more than this many um get a buffer for each far group
# of loads (flow/hooks/split_clock_nets.tcl). Without it a leaf 97 ps of wire from its driver
# was right at SS and 100 ps after the mean at FF in the fourth pass (runs/fourth-full-pass.rst).
export DS_CLOCK_NET_SPAN = 60
# Leaf nets whose flops arrive early get delay cells up to this quantile of the leaf arrivals,
# by the mean of what SS and FF ask for (flow/hooks/balance_leaves.tcl). On the third pass's
# placement, with the split, the leaf nets spread over 86 ps at SS and 59 at FF before the
# balance, and 44 and 18 ps after it (runs/clock-tree-study.rst).
export DS_LEAF_QUANTILE = 0.97
# Lead of the macros' clock pins over the flops' mean arrival at the slow corner, in ps.
export DS_MACRO_LEAD = 60
