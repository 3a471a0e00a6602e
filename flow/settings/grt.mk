# GLOBAL ROUTE
# Repair after global routing works on the worst setup path only, and on every hold
# violation. The broad setup repair is done after the tree.
export TNS_END_PERCENT = 0
# Antenna violations are repaired with diodes after global routing, and again after detailed
# routing where the router's wires still break the rules.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export POST_GLOBAL_ROUTE_TCL = $(REPO_ROOT)/flow/hooks/slack.tcl
# First full pass: no repair after global routing, because the hold misses left after the
# tree sit on port paths that repair cannot mend (see the run record).
export SKIP_INCREMENTAL_REPAIR = 1
