# WIDE TREE NETS
source [file join [file dirname [info script]] split_clock_nets.tcl]

# LEAF BALANCE
source [file join [file dirname [info script]] balance_leaves.tcl]

# MACRO CLOCK LEAD
source [file join [file dirname [info script]] macro_chains.tcl]

# SCAN ORDER BY LEAF
# The chains are stitched again with each chain's flops kept together by leaf, now that the
# leaves exist, before any repair. On the seventh pass's tree, with the repair's scan buffers
# taken out, this left 815 scan inputs below zero hold slack at FF against 3,119 in the
# placement's serpentine order, for 66 mm of SI wire against 30 (runs/seventh-full-pass.rst).
# The chain list goes to 4_cts_scan_chains.txt.
proc ds_scan_by_leaf {script} {
  set ::ds_scan_in_session 1
  set ::ds_scan_order leaf
  set ::ds_scan_report $::env(RESULTS_DIR)/4_cts_scan_chains.txt
  source $script
  unset ::ds_scan_in_session ::ds_scan_order ::ds_scan_report
}
ds_scan_by_leaf [file join [file dirname [info script]] .. scan_stitch.tcl]

# TIMING AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only once the tree is
# built, so the constraints are read again before repair. The flow's constraints leave scan_en
# free, so that the shift paths get hold repair too.
set ::clock_tree_built 1
read_sdc $::env(DS_FLOW_SDC)
estimate_parasitics -placement
# The gate copies take their enable and test-enable loads from the original gate's nets after
# placement's repair_design, so those nets were never buffered: in the second pass the test
# enable of the copies reached 2.37 ns of slew and 150 fF at SS (runs/second-full-pass.rst).
# Slew, capacitance and fanout are repaired here, on the built tree, before timing.
# Tree nets are kept out of it. In the fifth pass it put a BUFx16f on a split net of the tree,
# which then drove 18 leaf buffers over 46 um, and the mesh registers behind them came out
# 56 ps after the mean at FF (runs/clock-tree-study.rst).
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
# Setup repair works on the worst tenth of the failing endpoints for 300 iterations at most.
# Uncapped, the first run spent 35 minutes and 900 iterations here while the worst path, a
# clock gate's enable, stayed at -110 ps. Hold is then repaired, scan shift included, with
# buffers up to 5% of the instances. An iteration cap does not bound hold repair. With the
# gate copies the hold TNS stopped near -45 ns after 5,000 buffers, and 4,100 more changed
# nothing, on mesh inputs of the late south-east flops. Repair ends with RSZ-0060 at the bound,
# which is reported here, and the misses that are left stay in the stage's slack report.
repair_timing_helper -setup -repair_tns 10 -max_iterations 300
if {[catch {repair_timing_helper -hold -max_buffer_percent 5} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "cts_post: hold repair stopped at its buffer bound ($message)"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] slack.tcl]

# CELLS
source [file join [file dirname [info script]] unit_table.tcl]
ds_unit_table $::env(REPORTS_DIR)/cts_cells_by_unit.txt "Netlist after the clock tree and its repair"
