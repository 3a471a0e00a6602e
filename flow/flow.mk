FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD ?= $(REPO_ROOT)/build/flow
PLATFORM_COPY := $(REPO_ROOT)/build/platform/asap7
FLOORPLAN_OUT ?= $(FLOW_BUILD)/floorplan
FLOORPLAN_SCRIPT ?= $(wildcard $(FLOW_DIR)/floorplan.py)
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/dirslice/base
FLOW_LOGS = $(FLOW_BUILD)/logs/asap7/dirslice/base
FLOW_REPORTS = $(FLOW_BUILD)/reports/asap7/dirslice/base

# The platform sets DONT_USE_CELLS with '=', so only the command line can change it. DFFHQx4
# has no scan twin, and the scan flops and clock gates stay free for the resizer.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk FLOW_BUILD=$(FLOW_BUILD) FLOORPLAN_OUT=$(FLOORPLAN_OUT) \
  'DONT_USE_CELLS=$(FLOW_DONT_USE)'

.PHONY: platform synth floorplan place flow-check

# PLATFORM
platform: $(PLATFORM_COPY)/.stamp

$(PLATFORM_COPY)/.stamp: $(FLOW_DIR)/platform.py
	python3 $< $(FLOW_HOME)/platforms/asap7 $(PLATFORM_COPY)
	touch $@

# SYNTHESIS
# The cells are counted first. The scan swap then rewrites 1_synth.odb in place, and does
# nothing once every flop is a scan flop.
synth: platform
	$(ORFS) synth
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/hooks/synth_cells.tcl RUN_LOG_NAME_STEM=1_3_cells
	DS_SCAN_ODB=$(FLOW_RESULTS)/1_synth.odb openroad -no_splash -exit $(FLOW_DIR)/scan_swap.tcl \
	  > $(FLOW_LOGS)/1_4_scan_swap.log 2>&1; status=$$?; cat $(FLOW_LOGS)/1_4_scan_swap.log; exit $$status

# FLOORPLAN
# flow/floorplan.py places the outline, macros and pins from the synthesized netlist. With
# FLOORPLAN_SCRIPT empty, the stock floorplan steps run alone.
# Its outputs are rewritten only when the netlist or the script is newer, since new outputs
# restart the flow from the floorplan.
floorplan: synth
ifneq ($(FLOORPLAN_SCRIPT),)
	if [ ! -f $(FLOORPLAN_OUT)/floorplan.mk ] || [ $(FLOW_RESULTS)/1_synth.odb -nt $(FLOORPLAN_OUT)/floorplan.mk ] || \
	   [ $(FLOORPLAN_SCRIPT) -nt $(FLOORPLAN_OUT)/floorplan.mk ]; then \
	  openroad -python -exit $(FLOORPLAN_SCRIPT) $(FLOW_RESULTS)/1_synth.odb $(FLOORPLAN_OUT); \
	fi
endif
	$(ORFS) floorplan

# PLACEMENT
place: floorplan
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/hooks/place_report.tcl RUN_LOG_NAME_STEM=3_7_report

# CHECKS AFTER GLOBAL PLACEMENT
# Each mode's constraints are read alone on the globally placed design. Any STA warning while
# they are read fails, which catches a name that matches nothing.
flow-check: floorplan
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	for mode in func shift; do \
	  log=$(FLOW_LOGS)/flow_check_$$mode.log; \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/hooks/flow_check.tcl RUN_LOG_NAME_STEM=flow_check_$$mode DS_CHECK_ODB=3_3_place_gp.odb \
	    DS_CHECK_SDC=$(or $(CHECK_SDC_DIR),$(REPO_ROOT)/constraints)/$$mode.sdc; \
	  status=$$?; \
	  if sed -n '/^SDC READ BEGIN/,/^SDC READ END/p' $$log | grep -E 'STA-[0-9]+'; then \
	    echo "flow-check: $$mode.sdc has warnings"; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q '^flow-check: passed' $$log; then \
	    echo "flow-check: $$mode failed, see $$log"; exit 1; \
	  fi; \
	done
	if [ -f $(FLOW_DIR)/check_floorplan.py ]; then \
	  openroad -python -exit $(FLOW_DIR)/check_floorplan.py $(FLOW_RESULTS)/3_3_place_gp.odb --config $(FLOW_DIR)/config.mk --before-scan; \
	fi
