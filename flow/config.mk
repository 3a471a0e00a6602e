REPO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD_ROOT ?= $(REPO_ROOT)/build
FLOW_BUILD ?= $(BUILD_ROOT)/flow
FLOORPLAN_OUT ?= $(FLOW_BUILD)/floorplan

# DESIGN
export DESIGN_NAME = dirslice
export DESIGN_NICKNAME = dirslice
export PLATFORM = asap7
export PLATFORM_DIR = $(BUILD_ROOT)/platform/asap7
export WORK_HOME = $(FLOW_BUILD)
export FLOW_VARIANT ?= base
export NUM_CORES = 8
export OR_SEED = 1

# Paths in the file list are taken from the repository root, or else from the list's own folder.
DESIGN_FILE_LIST ?= $(REPO_ROOT)/rtl/files.f
design_entries = $(shell sed -e 's,//.*,,' -e 's,\#.*,,' $(DESIGN_FILE_LIST))
design_path = $(or $(firstword $(wildcard $(REPO_ROOT)/$(1) $(dir $(DESIGN_FILE_LIST))$(1) $(filter /%,$(1)))),$(error $(1) from $(DESIGN_FILE_LIST) not found))
export VERILOG_FILES = $(foreach entry,$(filter-out +% -%,$(design_entries)),$(call design_path,$(entry)))
export VERILOG_INCLUDE_DIRS = $(foreach entry,$(patsubst +incdir+%,%,$(filter +incdir+%,$(design_entries))),$(call design_path,$(entry)))
# MB_ENTRIES is taken from the RTL's default, so the flow and the testbench build one design.

# CONSTRAINTS
# The flow reads func.sdc without the case analysis on scan_en (flow.mk writes the copy), so the
# enable's 16,000 loads are buffered and the scan shift paths get hold repair.
export SDC_FILE ?= $(FLOW_BUILD)/flow.sdc
export DS_SDC_FILE = $(SDC_FILE)

# MACROS
MACRO_NAMES = fakeram_256x128 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# CORNERS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export SYNTH_CANONICALIZE_TCL = $(REPO_ROOT)/flow/hooks/synth_canonicalize.tcl
export DS_CELLS_DIR = $(REPO_ROOT)/flow/cells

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

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(REPO_ROOT)/flow/hooks/cts_post.tcl
export HOLD_SLACK_MARGIN = 10

# REPORTS
export SKIP_REPORT_METRICS = 1
