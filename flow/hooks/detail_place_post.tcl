# SETUP REPAIR
# Setup is repaired after legalisation at both corners, so that 3_place.odb carries it into
# the clock tree step. Hold waits for the tree because the macros' clocks will lead the flops.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
puts "Placement violations after setup repair: [check_placement -verbose]"
estimate_parasitics -placement
