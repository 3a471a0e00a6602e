# ECO
# Repair on the routed database with extracted parasitics (flow/eco.tcl), read by flow/flow.mk
# for the ECO stage alone. Setup is repaired to a small margin on every failing endpoint, within
# an iteration bound, hold to a margin with up to 3% of the instances as buffers, and slew and
# capacitance to 10% below their limits (flow/eco.tcl gives the reasons). Every net is routed
# again after the repair, which moved slack by up to 7 ps on an ASAP7 block in sign-off's notes
# on closing (ASAP7, at 20,000 cells and more), so the setup and hold margins allow for that.
DS_ECO_SETUP_MARGIN = 10
DS_ECO_SETUP_ITERATIONS = 400
DS_ECO_HOLD_MARGIN = 6
DS_ECO_HOLD_BUFFER_PERCENT = 3
DS_ECO_SLEW_MARGIN = 10
# The clock balance on the routed block (flow/eco_clock.tcl) takes the plan with the least
# spread of the flops at SS whose spread at FF grows by this many ps at most. On release 1.0's
# routed block the flops spread over 59.7 ps at SS and 31.9 ps at FF with this extraction.
DS_ECO_CLOCK_FAST_GROWTH = 2
