# DETAILED ROUTE
# One call of the router, with its own schedule to the end. In the third pass a second call
# started the schedule again and raised the violations from 766 to 1,490 in its first
# iteration (runs/third-full-pass.rst). Antenna repair after detailed routing would route
# again, so it is skipped; ASAP7 has no antenna rules, and global routing repairs antennas
# with diodes.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# V1 blockages beside the cells' own V1s, so that the router keeps the deck's corner spacing
# of V1 cuts (flow/hooks/via_corners.tcl).
export PRE_DETAIL_ROUTE_TCL = $(REPO_ROOT)/flow/hooks/route_pre.tcl
