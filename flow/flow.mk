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

# Database that CI's early sign-off reads: the globally placed design, scan ports included.
FLOW_PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
FLOW_FLOORPLAN_ODB = $(FLOW_RESULTS)/2_1_floorplan.odb

# The platform sets DONT_USE_CELLS with '=', so only the command line can change it. DFFHQx4
# has no scan twin, and the scan flops and clock gates stay free for the resizer.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk FLOW_BUILD=$(FLOW_BUILD) FLOORPLAN_OUT=$(FLOORPLAN_OUT) \
  'DONT_USE_CELLS=$(FLOW_DONT_USE)'

.PHONY: platform synth floorplan place gp flow-check fp-check gp-report

# INPUT HASHES
# ORFS decides by file dates, and a fresh checkout dates every file anew. Each stage therefore
# keeps the hash of its inputs (chained to the stage before). A changed hash removes the results
# of that stage and all later ones. An equal hash dates the existing results forward, in stage
# order, so that ORFS keeps them.
# The sources are found as config.mk finds them: from the repository root, the list's own
# folder, or an absolute path.
DESIGN_FILE_LIST ?= $(REPO_ROOT)/rtl/files.f
design_entries = $(shell sed -e 's,//.*,,' -e 's,\#.*,,' $(DESIGN_FILE_LIST))
design_path = $(firstword $(wildcard $(REPO_ROOT)/$(1) $(dir $(DESIGN_FILE_LIST))$(1) $(filter /%,$(1))))
design_sources = $(foreach entry,$(filter-out +% -%,$(design_entries)),$(call design_path,$(entry))) \
  $(foreach entry,$(patsubst +incdir+%,%,$(filter +incdir+%,$(design_entries))),$(wildcard $(call design_path,$(entry))/*))
synth_inputs = $(DESIGN_FILE_LIST) $(design_sources) \
  $(FLOW_DIR)/config.mk $(FLOW_DIR)/flow.mk $(FLOW_DIR)/platform.py $(FLOW_DIR)/scan_swap.tcl \
  $(wildcard $(FLOW_DIR)/cells/*) $(FLOW_DIR)/hooks/synth_canonicalize.tcl $(FLOW_DIR)/hooks/synth_cells.tcl \
  $(FLOW_DIR)/hooks/unit_table.tcl $(REPO_ROOT)/constraints/func.sdc
floorplan_inputs = $(FLOORPLAN_SCRIPT) $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/hooks/fastroute.tcl
place_inputs = $(FLOW_DIR)/hooks/detail_place_post.tcl $(FLOW_DIR)/hooks/place_report.tcl
stage_results = $(FLOW_RESULTS)/$(1)_* $(FLOW_LOGS)/$(1)_* $(FLOW_REPORTS)/$(1)_*

hash_of = cat $(sort $(1)) | sha1sum | cut -c1-40

# $(1) stage, $(2) its inputs, $(3) the stage before, $(4) result prefixes of this stage and later
define check_inputs
	@mkdir -p $(FLOW_BUILD)/inputs
	@new=$$( { $(if $(3),cat $(FLOW_BUILD)/inputs/$(3).sha1;) echo "$(FLOW_DONT_USE)"; \
	  $(call hash_of,$(2)); } | sha1sum | cut -c1-40 ) || exit 1; \
	old=$$(cat $(FLOW_BUILD)/inputs/$(1).sha1 2>/dev/null); \
	if [ "$$new" != "$$old" ]; then \
	  echo "flow: inputs of $(1) changed, its results and later ones are removed"; \
	  rm -rf $(foreach prefix,$(4),$(call stage_results,$(prefix))) \
	    $(if $(filter 1,$(4)),$(FLOW_BUILD)/objects $(FLOW_RESULTS)) $(if $(filter 2,$(4)),$(FLOORPLAN_OUT)); \
	  echo $$new > $(FLOW_BUILD)/inputs/$(1).sha1; \
	else \
	  files=$$( { $(if $(filter 1,$(4)),find $(FLOW_BUILD)/objects -type f 2>/dev/null; \
	    find $(FLOW_RESULTS) -maxdepth 1 -type f ! -name '[0-9]_*' 2>/dev/null;) \
	    ls -d $(foreach prefix,$(4),$(FLOW_RESULTS)/$(prefix)_*) 2>/dev/null | LC_ALL=C sort; } ); \
	  [ -z "$$files" ] || touch $$files; \
	fi
endef

# PLATFORM
platform: $(PLATFORM_COPY)/.stamp

$(PLATFORM_COPY)/.stamp: $(FLOW_DIR)/platform.py
	python3 $< $(FLOW_HOME)/platforms/asap7 $(PLATFORM_COPY)
	touch $@

# FLOW CONSTRAINTS
FLOW_SDC = $(FLOW_BUILD)/flow.sdc
SCAN_CASE = set_case_analysis 0 \[get_ports scan_en\]

$(FLOW_SDC): $(REPO_ROOT)/constraints/func.sdc
	@mkdir -p $(dir $@)
	grep -q '^$(SCAN_CASE)$$' $< || { echo "flow: func.sdc no longer holds scan_en by one case analysis"; exit 1; }
	{ sed '/^$(SCAN_CASE)$$/d' $<; \
	  echo '# flow only: the enable is static in both modes, so its own paths are not timed'; \
	  echo 'set_false_path -from [get_ports scan_en]'; } > $@

# SYNTHESIS
# The cells are counted first. The scan swap then rewrites 1_synth.odb in place, and does
# nothing once every flop is a scan flop.
synth: platform $(FLOW_SDC)
	$(call check_inputs,synth,$(synth_inputs),,1 2 3)
	$(ORFS) synth
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/hooks/synth_cells.tcl RUN_LOG_NAME_STEM=1_3_cells
	DS_SCAN_ODB=$(FLOW_RESULTS)/1_synth.odb openroad -no_splash -exit $(FLOW_DIR)/scan_swap.tcl \
	  > $(FLOW_LOGS)/1_4_scan_swap.log 2>&1; status=$$?; cat $(FLOW_LOGS)/1_4_scan_swap.log; exit $$status

# FLOORPLAN
# flow/floorplan.py places the outline, macros and pins from the synthesized netlist. With
# FLOORPLAN_SCRIPT empty, the stock floorplan steps run alone.
# The floorplan step's own setup repair is held off by a margin that every path meets, so that
# 2_1_floorplan.odb keeps the synthesized cells and shows the starting utilisation. Setup is
# repaired once the cells are placed.
floorplan: synth
	$(call check_inputs,floorplan,$(floorplan_inputs),synth,2 3)
ifneq ($(FLOORPLAN_SCRIPT),)
	if [ ! -f $(FLOORPLAN_OUT)/floorplan.mk ]; then \
	  openroad -python -exit $(FLOORPLAN_SCRIPT) $(FLOW_RESULTS)/1_synth.odb $(FLOORPLAN_OUT); \
	fi
endif
	$(ORFS) floorplan SETUP_SLACK_MARGIN=-1000000

# PLACEMENT
place: floorplan
	$(call check_inputs,place,$(place_inputs),floorplan,3)
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/hooks/place_report.tcl RUN_LOG_NAME_STEM=3_7_report

gp: floorplan
	$(call check_inputs,place,$(place_inputs),floorplan,3)
	$(ORFS) $(FLOW_PLACED_ODB)

# CHECKS AFTER GLOBAL PLACEMENT
# Each mode's constraints are read alone on the globally placed design. Any STA warning while
# they are read fails, which catches a name that matches nothing.
flow-check: gp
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
	$(FP_CHECK)

# FLOORPLAN TARGETS
# The starting utilisation is read from the floorplan database and the rest from the placed one.
FP_CHECK = openroad -python -exit $(FLOW_DIR)/check_floorplan.py $(FLOW_PLACED_ODB) \
  --floorplan $(FLOW_FLOORPLAN_ODB) --config $(FLOW_DIR)/config.mk --before-scan \
  > $(FLOW_LOGS)/fp_check.log 2>&1; status=$$?; cat $(FLOW_LOGS)/fp_check.log; exit $$status

fp-check: gp
	$(FP_CHECK)

# REPORT AFTER GLOBAL PLACEMENT
# Utilisation by region and the congestion of a global route on the placed cells, as a table
# and a picture. Not part of CI.
gp-report: gp
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/hooks/congestion.tcl RUN_LOG_NAME_STEM=3_8_congestion \
	  DS_CONGESTION_RPT=$(FLOW_REPORTS)/gp_congestion.rpt
	openroad -python -exit $(FLOW_DIR)/region_util.py $(FLOW_PLACED_ODB) $(FLOW_REPORTS)/gp_region_util.txt \
	  --congestion $(FLOW_REPORTS)/gp_congestion.rpt --picture $(FLOW_REPORTS)/gp_placed.png
