# PLACEMENT
# Cells take about 30% of the free rows after port buffering and repair. At 0.60 the placer
# packed the centre channels and gaps to 58% and left the strips near 10%, so the bound is
# lowered to spread the logic over the rows between the macros.
export PLACE_DENSITY ?= 0.45
# The overflow that the routability passes see lies over the centre macros, where M6 is the
# only horizontal layer and no cell can be moved away. On the first placement 13 passes only
# took the weighted congestion from 1.079 to 1.066 and made global placement 22 minutes long,
# so they are off and the congestion is reported after global placement instead.
export GPL_ROUTABILITY_DRIVEN = 0
# Each timing-driven pass runs repair_design inside global placement on one thread. On this
# design the first pass had not ended after 7 minutes, while the resize step after global
# placement repairs the same nets once and setup is repaired after legalisation.
export GPL_TIMING_DRIVEN = 0
export POST_DETAIL_PLACE_TCL = $(REPO_ROOT)/flow/hooks/detail_place_post.tcl
export SETUP_SLACK_MARGIN = 0
# Cell padding, in sites on each side. In the second pass detailed routing stopped with 14,657
# violations after three iterations, 35% of them in a 30 x 50 um part of the west strip where
# the miss buffer's compare logic (XOR2, OA33, AND4 and AND5 cells, many pins a cell) sat at
# 40 to 55% utilisation, and most of the rest among the fill unit's ECC cells in the south band;
# end-of-line keep-outs, spacing and shorts on M2 and M3 (runs/second-full-pass.rst). Padding
# spreads those pins: two sites in global placement, one in every legalisation from placement
# to global routing (the flow applies CELL_PAD_IN_SITES_DETAIL_PLACEMENT in those stages).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
