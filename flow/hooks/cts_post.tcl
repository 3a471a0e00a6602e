# TIMING AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only once the tree is
# built, so the mode's constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(DS_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
