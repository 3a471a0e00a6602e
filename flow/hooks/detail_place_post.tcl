# SETUP REPAIR
# Setup is repaired after legalisation at both corners, so that 3_place.odb carries it into
# the clock tree step. Hold waits for the tree because the macros' clocks will lead the flops.
# Only the worst tenth of the failing endpoints is worked on here. On the first placement the
# full pass took 17 minutes over 12,437 endpoints for 36 ps of the worst slack, and the step
# after the tree repairs them all again with the real clock arrivals.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set ::env(SETUP_SLACK_MARGIN) $::env(DS_PLACE_SETUP_MARGIN)
repair_timing_helper -setup -repair_tns 10
set ::env(SETUP_SLACK_MARGIN) 0
detailed_placement
optimize_mirroring
puts "Placement violations after setup repair: [check_placement -verbose]"
estimate_parasitics -placement
