# DETAILED ROUTE
# The router starts from about 55,000 violations and was left with 16,263 after its second
# iteration and 14,300 during its third, at about 25 minutes an iteration on 14 threads. It does
# not converge on this placement, so it stops after its third iteration (the end iteration
# counts from 0), and what is left is reported by sign-off's routing check. Antenna repair
# after detailed routing would route again from the same state, so it is skipped; global
# routing repairs antennas with diodes.
export DETAILED_ROUTE_END_ITERATION = 2
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
