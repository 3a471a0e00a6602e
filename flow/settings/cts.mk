# CLOCK TREE
export PRE_CTS_TCL = $(REPO_ROOT)/flow/hooks/cts_pre.tcl
# The core clock's tree is built by flow/hooks/clock_tree.tcl before the tree builder runs, and
# the tree builder builds ring_clk alone.
export CTS_ARGS = -sink_clustering_enable -buf_list BUFx12f_ASAP7_75t_L -clk_nets ring_clk
# Timing is repaired in POST_CTS_TCL, once the constraints are read again on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(REPO_ROOT)/flow/hooks/cts_post.tcl
export HOLD_SLACK_MARGIN = 10
# The flow's own constraints: the functional mode with scan_en free (constraints/flow.sdc).
export DS_FLOW_SDC = $(REPO_ROOT)/constraints/flow.sdc
# Clock gates whose flops spread over more than this many um (half-perimeter), or that drive
# more than this many flops, get a copy for each group of flops (flow/hooks/clone_gates.tcl).
# Each gate then drives its flops directly, as a leaf of the tree.
export DS_GATE_SPAN = 40
export DS_GATE_SINKS = 16
# The core clock's tree (flow/hooks/clock_tree.tcl): {most loads, span in um} for the leaves of
# ungated flops and then for each level above, the buffer of each level from the leaves up, and
# the root's buffer.
export DS_TREE_CLOCK = core_clk
export DS_TREE_LEVELS = {16 24} {6 40} {6 80} {6 200} {6 400}
export DS_TREE_BUFFERS = BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export DS_TREE_ROOT = BUFx24_ASAP7_75t_L
# The level whose buffers drive the macro clock buffers (flow/hooks/clock_tree.tcl).
export DS_TREE_MACRO_LEVEL = 3
# Nets of the tree builder's trees (the ring clock's) whose loads spread over more than this
# many um get a buffer for each far group of loads (flow/hooks/split_clock_nets.tcl). Without it a leaf 97 ps of wire from its driver
# was right at SS and 100 ps after the mean at FF in the fourth pass (runs/fourth-full-pass.rst).
export DS_CLOCK_NET_SPAN = 60
# Leaf nets whose flops arrive early get delay cells up to this quantile of the leaf arrivals,
# by the mean of what SS and FF ask for (flow/hooks/balance_leaves.tcl). On the third pass's
# placement, with the split, the leaf nets spread over 86 ps at SS and 59 at FF before the
# balance, and 44 and 18 ps after it (runs/clock-tree-study.rst).
export DS_LEAF_QUANTILE = 0.97
# Lead of the macros' clock pins over the flops' mean arrival at the slow corner, in ps.
export DS_MACRO_LEAD = 60
