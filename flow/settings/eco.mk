# ECO
# Repair on the routed database with extracted parasitics (flow/eco.tcl), read by flow/flow.mk
# for the ECO stage alone. Setup is repaired to a small margin on every failing endpoint, within
# an iteration bound, hold to a margin with up to 3% of the instances as buffers, and slew and
# capacitance to 10% below their limits (flow/eco.tcl gives the reasons).
DS_ECO_SETUP_MARGIN = 5
DS_ECO_SETUP_ITERATIONS = 400
DS_ECO_HOLD_MARGIN = 3
DS_ECO_HOLD_BUFFER_PERCENT = 3
DS_ECO_SLEW_MARGIN = 10
