# MACRO CLOCK PINS
source [file join [file dirname [info script]] macro_clocks.tcl]

# TIMING AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only once the tree is
# built, so the constraints are read again before repair. The flow's constraints leave scan_en
# free, so that the shift paths get hold repair too.
set ::clock_tree_built 1
read_sdc $::env(DS_FLOW_SDC)
estimate_parasitics -placement
# Setup repair works on the worst tenth of the failing endpoints for 300 iterations at most.
# Uncapped, the first run spent 35 minutes and 900 iterations here while the worst path, a
# clock gate's enable, stayed at -110 ps. Hold is then repaired, scan shift included, with
# buffers up to 8% of the instances: with no bound, 9,000 buffers left the hold TNS at -40 ns,
# on input ports whose flops' clocks arrive late. An iteration cap does not bound hold repair.
repair_timing_helper -setup -repair_tns 10 -max_iterations 300
repair_timing_helper -hold -max_buffer_percent 8
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] slack.tcl]

# CELLS
source [file join [file dirname [info script]] unit_table.tcl]
ds_unit_table $::env(REPORTS_DIR)/cts_cells_by_unit.txt "Netlist after the clock tree and its repair"
