# FLOORPLAN
# The outline, macro places and pins come from flow/floorplan.py once its output exists.
# Until then the stock utilisation, macro placer and random pins serve.
-include $(FLOORPLAN_OUT)/floorplan.mk
ifeq ($(wildcard $(FLOORPLAN_OUT)/floorplan.mk),)
export CORE_UTILIZATION = 46
export CORE_ASPECT_RATIO = 0.833
export CORE_MARGIN = 2
endif
ifneq ($(wildcard $(FLOORPLAN_OUT)/macros.tcl),)
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_OUT)/macros.tcl
endif
ifneq ($(wildcard $(FLOORPLAN_OUT)/pins.tcl),)
export FOOTPRINT_TCL = $(FLOORPLAN_OUT)/pins.tcl
endif
ifneq ($(wildcard $(REPO_ROOT)/flow/pdn.tcl),)
export PDN_TCL = $(REPO_ROOT)/flow/pdn.tcl
endif
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5
# The layer adjustments are stored in the floorplan database, where the placer and the router
# read them.
export FASTROUTE_TCL = $(REPO_ROOT)/flow/hooks/fastroute.tcl
