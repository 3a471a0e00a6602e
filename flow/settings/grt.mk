# GLOBAL ROUTE
# Repair after global routing, with its parasitics, works on the worst tenth of the failing
# setup endpoints and on every hold miss. In the third pass setup fell by 210 ps from the tree
# to global routing, through cells whose loads no repair had seen (runs/third-full-pass.rst).
export TNS_END_PERCENT = 10
export PRE_GLOBAL_ROUTE_TCL = $(REPO_ROOT)/flow/hooks/padding.tcl
# Antenna violations are repaired with diodes after global routing, and again after detailed
# routing where the router's wires still break the rules.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# The clock leaves are balanced again on the routes, and timing repaired after it
# (flow/hooks/grt_post.tcl).
export POST_GLOBAL_ROUTE_TCL = $(REPO_ROOT)/flow/hooks/grt_post.tcl
export SKIP_INCREMENTAL_REPAIR = 0
