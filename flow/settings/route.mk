# DETAILED ROUTE
# In the second pass the router started from 55,442 violations and left 16,263 after its second
# iteration and 14,657 after its third, at about half an hour an iteration on 14 threads
# (runs/second-full-pass.rst). The first call now stops after four iterations (the end
# iteration counts from 0), and flow/hooks/route_more.tcl keeps that result and calls the router
# again for up to five more when no more than 6,000 violations are left. What is left after
# that is reported by sign-off's routing check. Antenna repair after detailed routing would
# route again, so it is skipped; ASAP7 has no antenna rules, and global routing repairs
# antennas with diodes.
export DETAILED_ROUTE_END_ITERATION = 3
export POST_DETAIL_ROUTE_TCL = $(REPO_ROOT)/flow/hooks/route_more.tcl
export DS_ROUTE_MORE_BOUND = 6000
export DS_ROUTE_MORE_ITER = 4
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
