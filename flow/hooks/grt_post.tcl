# SLEW AND CAPACITANCE
# The tree's nets are kept out of it. In the fifth pass's tree stage it had put a BUFx16f on a
# split net of the tree, which then drove 18 leaf buffers (runs/clock-tree-study.rst).
estimate_parasitics -global_routing
set tree_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend tree_nets $net
  }
}
repair_design_helper
foreach net $tree_nets {
  $net setDoNotTouch 0
}
global_route -start_incremental
detailed_placement
global_route -end_incremental

# LEAF BALANCE ON THE ROUTES
# On the second pass's routed block the flops of one leaf net lay within 2 ps of each other,
# but the leaf nets spread from 407 to 586 ps at SS, against 436 to 507 on the placement
# estimate that the tree was built on (runs/clock-tree-study.rst). The chains are corrected
# here with the global routes' parasitics.
global_route -start_incremental
set ::ds_leaf_estimate global_routing
source [file join [file dirname [info script]] balance_leaves.tcl]
global_route -end_incremental

# TIMING AFTER THE BALANCE
estimate_parasitics -global_routing
repair_timing_helper -setup -repair_tns 10 -max_iterations 600
if {[catch {repair_timing_helper -hold -max_buffer_percent 2} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "grt_post: hold repair stopped at its buffer bound ($message)"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

source [file join [file dirname [info script]] slack.tcl]
