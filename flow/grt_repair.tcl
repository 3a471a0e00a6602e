source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] hooks padding.tcl]

# CONSTRAINTS
# Port budgets count from the registers' mean clock arrival, which the leaf balance moved.
set ::clock_tree_built 1
read_sdc $::env(DS_FLOW_SDC)
set_propagated_clock [all_clocks]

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

# TIMING
# Setup on the worst tenth of the failing endpoints, then hold up to 2% of the instances. The
# stock repair, without a bound, added 5,300 hold buffers in 90 minutes in the fifth pass and
# then stalled at a hold TNS of -2.14 ns (runs/fifth-full-pass.rst).
estimate_parasitics -global_routing
repair_timing_helper -setup -repair_tns 10 -max_iterations 600
if {[catch {repair_timing_helper -hold -max_buffer_percent 2} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "grt_repair: hold repair stopped at its buffer bound ($message)"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
source [file join [file dirname [info script]] hooks slack.tcl]

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
