# DETAILED ROUTE
# Each antenna round after detailed routing runs the router's first passes again (about 10
# minutes here), and global routing already repairs antennas with diodes, so two rounds are
# allowed.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
# The first pass left 54,835 violations after its first iteration. Past 30 iterations a run
# that has not converged is stopped, and what is left is reported by sign-off's routing check.
export DETAILED_ROUTE_END_ITERATION = 30
