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
# Timing-driven global placement, measured to its end on the RTL of 7c704c5 beside the sixth
# pass (runs/sixth-full-pass.rst): global placement took 27 minutes instead of 1.5, but the
# resize and legalisation steps after it 15 minutes less, and it placed at +1.5 ps at SS
# against -46.8 ps, with 3,300 fewer cells, a tenth less wire and SLVT at 18.7% against 25.2%.
# At global route it left 170 failing setup endpoints against 600, and after repair 13, all
# into the write-data gate copies' enable that the RTL has since taken the port's ready out of.
export GPL_TIMING_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(REPO_ROOT)/flow/hooks/detail_place_post.tcl
export SETUP_SLACK_MARGIN = 0
# Cell padding. The third pass padded every cell by two sites in global placement and one in
# legalisation, which cleared most of the router's violations but cost 90 ps of placed slack
# (runs/third-full-pass.rst). Only the many-pin masters are padded now (flow/hooks/padding.tcl),
# in every legalisation from placement to global routing.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PRE_DETAIL_PLACE_TCL = $(REPO_ROOT)/flow/hooks/padding.tcl
# Placement wire model, read by every later stage too (flow/parasitics.tcl).
export LAYER_PARASITICS_FILE = $(REPO_ROOT)/flow/parasitics.tcl
# Setup is repaired after legalisation to this margin, in ps, for what the tree and global
# routing take from placed slack with ideal clocks (runs/wire-model.rst).
export DS_PLACE_SETUP_MARGIN = 50
