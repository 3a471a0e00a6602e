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

# REPORTS
export SKIP_REPORT_METRICS = 1

# STAGES
# Each stage's settings sit in a file of their own, which flow/flow.mk hashes as an input of
# that stage alone.
FLOW_SETTINGS = $(REPO_ROOT)/flow/settings
include $(FLOW_SETTINGS)/synth.mk
include $(FLOW_SETTINGS)/floorplan.mk
include $(FLOW_SETTINGS)/place.mk
include $(FLOW_SETTINGS)/cts.mk
include $(FLOW_SETTINGS)/grt.mk
include $(FLOW_SETTINGS)/route.mk
include $(FLOW_SETTINGS)/finish.mk
