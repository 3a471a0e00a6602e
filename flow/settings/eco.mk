# ECO
# Repair on the routed database with extracted parasitics (flow/eco.tcl), read by flow/flow.mk
# for the ECO stage alone. Setup is repaired to a small margin on every failing endpoint, within
# an iteration bound, and hold to the flow's hold margin.
DS_ECO_SETUP_MARGIN = 5
DS_ECO_SETUP_ITERATIONS = 400
