# GLOBAL ROUTE
# Repair after global routing, with its parasitics, works on the worst tenth of the failing
# setup endpoints. In the third pass setup fell by 210 ps from the tree to global routing,
# through cells whose loads no repair had seen (runs/third-full-pass.rst). The repair runs in
# POST_GLOBAL_ROUTE_TCL alone, after the second leaf balance. The stock repair ahead of it has
# no bound on hold: in the fifth pass it added 5,300 hold buffers in 90 minutes, and over its
# last 300 iterations the hold TNS stayed at -2.14 ns (runs/fifth-full-pass.rst).
export TNS_END_PERCENT = 10
export SKIP_INCREMENTAL_REPAIR = 1
# The wire-dense squares are spread and legalised ahead of routing (flow/hooks/grt_pre.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(REPO_ROOT)/flow/hooks/grt_pre.tcl
# Antenna violations are repaired with diodes after global routing, and again after detailed
# routing where the router's wires still break the rules.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# The clock leaves are balanced again on the routes (flow/hooks/grt_post.tcl).
export POST_GLOBAL_ROUTE_TCL = $(REPO_ROOT)/flow/hooks/grt_post.tcl
