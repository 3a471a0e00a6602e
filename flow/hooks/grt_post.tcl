# LEAF BALANCE ON THE ROUTES
# On the second pass's routed block the flops of one leaf net lay within 2 ps of each other,
# but the leaf nets spread from 407 to 586 ps at SS, against 436 to 507 on the placement
# estimate that the tree was built on (runs/clock-tree-study.rst). The chains are corrected
# here with the global routes' parasitics. Timing is repaired afterwards in a session of its
# own (flow/grt_repair.tcl): repair in this session, after the balance's edits, stopped with
# EST-0104 (runs/fifth-full-pass.rst).
global_route -start_incremental
set ::ds_leaf_estimate global_routing
source [file join [file dirname [info script]] balance_leaves.tcl]
source [file join [file dirname [info script]] macro_lead.tcl]
global_route -end_incremental
