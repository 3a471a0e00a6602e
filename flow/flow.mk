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

.PHONY: platform synth floorplan place gp ci-legal flow-check fp-check gp-report stitch cts grt route eco eco-clock eco-vt final \
  cts-report grt-report route-report clock-check final-report

# INPUT HASHES
# ORFS decides by file dates, and a fresh checkout dates every file anew. Each stage therefore
# keeps the hash of its inputs, chained to the stage before, with its own settings file among
# them. A changed hash removes the results of that stage and all later ones. Up to placement an
# equal hash dates the existing results forward, in stage order, so that ORFS keeps them. The
# stages after placement call ORFS's unconditional steps and keep a stamp of their own instead.
# The sources are found as config.mk finds them: from the repository root, the list's own
# folder, or an absolute path.
DESIGN_FILE_LIST ?= $(REPO_ROOT)/rtl/files.f
design_entries = $(shell sed -e 's,//.*,,' -e 's,\#.*,,' $(DESIGN_FILE_LIST))
design_path = $(firstword $(wildcard $(REPO_ROOT)/$(1) $(dir $(DESIGN_FILE_LIST))$(1) $(filter /%,$(1))))
design_sources = $(foreach entry,$(filter-out +% -%,$(design_entries)),$(call design_path,$(entry))) \
  $(foreach entry,$(patsubst +incdir+%,%,$(filter +incdir+%,$(design_entries))),$(wildcard $(call design_path,$(entry))/*))
SETTINGS = $(FLOW_DIR)/settings
synth_inputs = $(DESIGN_FILE_LIST) $(design_sources) $(FLOW_DIR)/config.mk $(SETTINGS)/synth.mk \
  $(FLOW_DIR)/platform.py $(FLOW_DIR)/scan_swap.tcl $(wildcard $(FLOW_DIR)/cells/*) \
  $(FLOW_DIR)/hooks/synth_canonicalize.tcl $(FLOW_DIR)/hooks/synth_cells.tcl \
  $(FLOW_DIR)/hooks/unit_table.tcl $(REPO_ROOT)/constraints/func.sdc $(REPO_ROOT)/constraints/flow.sdc
floorplan_inputs = $(SETTINGS)/floorplan.mk $(FLOORPLAN_SCRIPT) $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/hooks/fastroute.tcl
place_inputs = $(SETTINGS)/place.mk $(FLOW_DIR)/hooks/detail_place_post.tcl $(FLOW_DIR)/hooks/place_report.tcl \
  $(FLOW_DIR)/hooks/padding.tcl $(FLOW_DIR)/parasitics.tcl
SCAN_STITCH = $(FLOW_DIR)/scan_stitch.tcl
stitch_inputs = $(wildcard $(SCAN_STITCH))
cts_inputs = $(SETTINGS)/cts.mk $(FLOW_DIR)/hooks/cts_pre.tcl $(FLOW_DIR)/hooks/cts_post.tcl \
  $(FLOW_DIR)/hooks/clone_gates.tcl $(FLOW_DIR)/hooks/clock_tree.tcl $(FLOW_DIR)/hooks/split_clock_nets.tcl $(FLOW_DIR)/hooks/balance_leaves.tcl \
  $(FLOW_DIR)/hooks/padding.tcl $(FLOW_DIR)/scan_stitch.tcl \
  $(FLOW_DIR)/hooks/macro_chains.tcl $(FLOW_DIR)/hooks/clock_cells.tcl $(REPO_ROOT)/constraints/flow.sdc
grt_inputs = $(SETTINGS)/grt.mk $(FLOW_DIR)/hooks/padding.tcl $(FLOW_DIR)/hooks/grt_pre.tcl \
  $(FLOW_DIR)/hooks/pin_spread.tcl $(FLOW_DIR)/hooks/grt_post.tcl \
  $(FLOW_DIR)/hooks/balance_leaves.tcl $(FLOW_DIR)/hooks/macro_lead.tcl $(FLOW_DIR)/grt_repair.tcl \
  $(FLOW_DIR)/hooks/slack.tcl $(FLOW_DIR)/hooks/clock_cells.tcl
route_inputs = $(SETTINGS)/route.mk $(FLOW_DIR)/hooks/route_pre.tcl $(FLOW_DIR)/hooks/via_corners.tcl
final_inputs = $(SETTINGS)/finish.mk $(FLOW_DIR)/hooks/final_pre.tcl $(FLOW_DIR)/hooks/unit_table.tcl \
  $(FLOW_DIR)/hooks/via_corners.tcl
stage_results = $(FLOW_RESULTS)/$(1)* $(FLOW_LOGS)/$(1)* $(FLOW_REPORTS)/$(1)*

hash_of = cat $(sort $(1)) /dev/null | sha1sum | cut -c1-40

# $(1) stage, $(2) its inputs, $(3) the stage before, $(4) result prefixes dated forward on an
# equal hash, $(5) result prefixes of this stage and later ones, removed on a changed hash
define check_inputs
	@mkdir -p $(FLOW_BUILD)/inputs
	@new=$$( { $(if $(3),cat $(FLOW_BUILD)/inputs/$(3).sha1;) echo "$(FLOW_DONT_USE)"; \
	  $(call hash_of,$(2)); } | sha1sum | cut -c1-40 ) || exit 1; \
	old=$$(cat $(FLOW_BUILD)/inputs/$(1).sha1 2>/dev/null); \
	if [ "$$new" != "$$old" ]; then \
	  echo "flow: inputs of $(1) changed, its results and later ones are removed"; \
	  rm -rf $(foreach prefix,$(5),$(call stage_results,$(prefix))) $(FLOW_BUILD)/inputs/$(1).done \
	    $(if $(filter 1,$(5)),$(FLOW_BUILD)/objects $(FLOW_RESULTS)) $(if $(filter 2,$(5)),$(FLOORPLAN_OUT)); \
	  echo $$new > $(FLOW_BUILD)/inputs/$(1).sha1; \
	elif [ -n "$(strip $(4))" ]; then \
	  files=$$( { $(if $(filter 1,$(4)),find $(FLOW_BUILD)/objects -type f 2>/dev/null; \
	    find $(FLOW_RESULTS) -maxdepth 1 -type f ! -name '[0-9]_*' 2>/dev/null;) \
	    ls -d $(foreach prefix,$(4),$(FLOW_RESULTS)/$(prefix)_*) 2>/dev/null | LC_ALL=C sort; } ); \
	  [ -z "$$files" ] || touch $$files; \
	fi
endef

# Stamp of a stage after placement, written once its steps have all run.
stage_done = $(FLOW_BUILD)/inputs/$(1).done
unless_done = [ -f $(call stage_done,$(1)) ] ||

# PLATFORM
platform: $(PLATFORM_COPY)/.stamp

$(PLATFORM_COPY)/.stamp: $(FLOW_DIR)/platform.py
	python3 $< $(FLOW_HOME)/platforms/asap7 $(PLATFORM_COPY)
	touch $@

# FLOW CONSTRAINTS
# constraints/flow.sdc is the flow's one constraints file: func.sdc, with the scan enable left
# free. ORFS copies SDC_FILE into its results, where a relative source no longer resolves, so
# flow.mk writes the same file with func.sdc spliced in place of its source line.
FLOW_SDC = $(FLOW_BUILD)/flow.sdc
FUNC_SOURCE = ^source \[file join \[file dirname \[info script\]\] func.sdc\]$$

$(FLOW_SDC): $(REPO_ROOT)/constraints/flow.sdc $(REPO_ROOT)/constraints/func.sdc
	@mkdir -p $(dir $@)
	grep -q '$(FUNC_SOURCE)' $< || { echo "flow: constraints/flow.sdc no longer sources func.sdc"; exit 1; }
	sed -e '/$(FUNC_SOURCE)/{r $(REPO_ROOT)/constraints/func.sdc' -e 'd}' $< > $@

# SYNTHESIS
# The cells are counted first. The scan swap then rewrites 1_synth.odb in place, and does
# nothing once every flop is a scan flop.
synth: platform $(FLOW_SDC)
	$(call check_inputs,synth,$(synth_inputs),,1 2 3,1 2 3 4 5 6)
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
	$(call check_inputs,floorplan,$(floorplan_inputs),synth,2 3,2 3 4 5 6)
ifneq ($(FLOORPLAN_SCRIPT),)
	if [ ! -f $(FLOORPLAN_OUT)/floorplan.mk ]; then \
	  openroad -python -exit $(FLOORPLAN_SCRIPT) $(FLOW_RESULTS)/1_synth.odb $(FLOORPLAN_OUT); \
	fi
endif
	$(ORFS) floorplan SETUP_SLACK_MARGIN=-1000000

# PLACEMENT
place: floorplan
	$(call check_inputs,place,$(place_inputs),floorplan,3,3 4 5 6)
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/hooks/place_report.tcl RUN_LOG_NAME_STEM=3_7_report

gp: floorplan
	$(call check_inputs,place,$(place_inputs),floorplan,3,3 4 5 6)
	$(ORFS) $(FLOW_PLACED_ODB)

# LEGALISED GLOBAL PLACEMENT
# For the checks that need a legal placement in CI, which stops at global placement.
CI_LEGAL_ODB = $(FLOW_BUILD)/ci_legal.odb
ci-legal: gp
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/hooks/ci_legalise.tcl RUN_LOG_NAME_STEM=3_3_ci_legalise \
	  DS_LEGAL_ODB=$(CI_LEGAL_ODB)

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

# SCAN STITCHING
# flow/scan_stitch.tcl rewrites 3_place.odb in place. Each run starts again from the placed,
# unstitched database. While the script does not exist the step is skipped with an error
# message, and the tree is built on the unstitched flops.
stitch: place
	$(call check_inputs,stitch,$(stitch_inputs),place,,4 5 6)
	@if [ ! -f $(SCAN_STITCH) ]; then \
	  echo "flow: ERROR: $(SCAN_STITCH) does not exist, the scan chains are not stitched" >&2; \
	fi
	$(call unless_done,stitch) cp $(FLOW_RESULTS)/3_5_place_dp.odb $(FLOW_RESULTS)/3_place.odb
	$(call unless_done,stitch) { [ ! -f $(SCAN_STITCH) ] || \
	  { DS_SCAN_ODB=$(FLOW_RESULTS)/3_place.odb openroad -no_splash -exit $(SCAN_STITCH) \
	    > $(FLOW_LOGS)/3_9_scan_stitch.log 2>&1; status=$$?; cat $(FLOW_LOGS)/3_9_scan_stitch.log; \
	    exit $$status; }; }
	@touch $(call stage_done,stitch)

# CLOCK TREE
# The clock report reads the tree from the database, flops and macros apart, and fails when it
# finds no propagated arrival to report.
CLOCK_REPORT = $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/clock_report.tcl
cts: stitch
	$(call check_inputs,cts,$(cts_inputs),stitch,,4 5 6)
	$(call unless_done,cts) $(ORFS) do-cts
	$(call unless_done,cts) $(CLOCK_REPORT) RUN_LOG_NAME_STEM=4_2_clock_report DS_CLOCK_ODB=4_cts.odb \
	  DS_CLOCK_SDC=4_cts.sdc DS_CLOCK_REPORT=$(FLOW_REPORTS)/4_clock_report.txt
	@touch $(call stage_done,cts)

cts-report:
	$(CLOCK_REPORT) RUN_LOG_NAME_STEM=4_2_clock_report DS_CLOCK_ODB=4_cts.odb \
	  DS_CLOCK_SDC=4_cts.sdc DS_CLOCK_REPORT=$(FLOW_REPORTS)/4_clock_report.txt

# GLOBAL ROUTE
# Global routing stops on overflow. The leaf balance on the routes runs in the stage's own
# session, and the repair after it in a session of its own (flow/grt_repair.tcl), which
# rewrites 5_1_grt.odb. The utilisation by region and the congestion report of the router are
# drawn from the routed database, or from the one that it left on failure.
GRT_REPORT = odb=$$(ls $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt-failed.odb 2>/dev/null | head -1); \
  congestion=$(FLOW_REPORTS)/congestion.rpt; \
  openroad -python -exit $(FLOW_DIR)/region_util.py $$odb $(FLOW_REPORTS)/grt_region_util.txt \
    $$([ -s $$congestion ] && echo --congestion $$congestion) --picture $(FLOW_REPORTS)/grt_routed.png
grt: cts
	$(call check_inputs,grt,$(grt_inputs),cts,,5_1 5_2 5_3 5_route 6)
	$(call unless_done,grt) { $(ORFS) do-5_1_grt && \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair; \
	  status=$$?; { $(GRT_REPORT); } || status=1; exit $$status; }
	@touch $(call stage_done,grt)

grt-report:
	$(GRT_REPORT)

# DETAILED ROUTE
# Detailed routing with antenna repair, then filler cells. The router is the longest step and
# scales with threads, so it runs on ROUTE_CORES, pinned so that it repeats exactly.
ROUTE_CORES = 14
route: grt
	$(call check_inputs,route,$(route_inputs),grt,,5_2 5_3 5_route 6)
	$(call unless_done,route) $(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call unless_done,route) $(CLOCK_REPORT) RUN_LOG_NAME_STEM=5_4_clock_report DS_CLOCK_ODB=5_route.odb \
	  DS_CLOCK_SDC=5_route.sdc DS_CLOCK_REPORT=$(FLOW_REPORTS)/5_clock_report.txt
	@touch $(call stage_done,route)

route-report:
	$(CLOCK_REPORT) RUN_LOG_NAME_STEM=5_4_clock_report DS_CLOCK_ODB=5_route.odb \
	  DS_CLOCK_SDC=5_route.sdc DS_CLOCK_REPORT=$(FLOW_REPORTS)/5_clock_report.txt

# The own check of the tree: the final database's clock report, judged against the
# specification's targets (flow/clock_report.tcl, flow/settings/clock_check.mk).
include $(SETTINGS)/clock_check.mk
clock-check:
	$(CLOCK_REPORT) RUN_LOG_NAME_STEM=6_clock_check DS_CLOCK_ODB=6_final.odb \
	  DS_CLOCK_SDC=6_final.sdc DS_CLOCK_REPORT=$(FLOW_REPORTS)/6_clock_check.txt DS_CLOCK_LIMITS=1 \
	  DS_CLOCK_JUDGED=$(DS_CLOCK_JUDGED) DS_CLOCK_SKEW_MAX=$(DS_CLOCK_SKEW_MAX) \
	  DS_CLOCK_INSERTION=$(DS_CLOCK_INSERTION) DS_CLOCK_INSERTION_TOLERANCE=$(DS_CLOCK_INSERTION_TOLERANCE) \
	  DS_MACRO_LEAD_MIN=$(DS_MACRO_LEAD_MIN) DS_MACRO_LEAD_MAX=$(DS_MACRO_LEAD_MAX)

# ECO
# A clock balance on the routed database's extracted parasitics (flow/eco_clock.tcl), repair on
# them, then the router again (flow/eco.tcl). Extraction runs in a session of its own, before the repair and
# after the router: done in the repair's session, it left the router two million violations
# at 20% of its first iteration (runs/eco-trial.rst). The router's own result is kept as
# 5_2_route_dr.odb, and the stage's own as 5_2_route_eco.odb, which it also writes as
# 5_2_route.odb before the filler cells.
include $(SETTINGS)/eco.mk
include $(SETTINGS)/eco_vt.mk
eco_inputs = $(SETTINGS)/eco.mk $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/hooks/padding.tcl \
  $(FLOW_DIR)/eco_clock.tcl $(FLOW_DIR)/hooks/clock_cells.tcl $(FLOW_DIR)/hooks/via_corners.tcl
eco: route
	$(call check_inputs,eco,$(eco_inputs),route,,6)
	$(call unless_done,eco) { [ -f $(FLOW_RESULTS)/5_2_route_dr.odb ] || \
	  cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_dr.odb; }
	$(call unless_done,eco) $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_extract \
	  DS_ECO_IN=$(FLOW_RESULTS)/5_2_route_dr.odb DS_ECO_SPEF=$(FLOW_RESULTS)/5_eco_routed.spef DS_ECO_LABEL=routed
	$(call unless_done,eco) $(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl \
	  RUN_LOG_NAME_STEM=5_6_eco DS_ECO_IN=$(FLOW_RESULTS)/5_2_route_dr.odb DS_ECO_OUT=$(FLOW_RESULTS)/5_2_route_eco.odb \
	  DS_ECO_SPEF=$(FLOW_RESULTS)/5_eco_routed.spef \
	  DS_ECO_SETUP_MARGIN=$(DS_ECO_SETUP_MARGIN) DS_ECO_SETUP_ITERATIONS=$(DS_ECO_SETUP_ITERATIONS) \
	  DS_ECO_HOLD_MARGIN=$(DS_ECO_HOLD_MARGIN) DS_ECO_HOLD_BUFFER_PERCENT=$(DS_ECO_HOLD_BUFFER_PERCENT) \
	  DS_ECO_SLEW_MARGIN=$(DS_ECO_SLEW_MARGIN) DS_ECO_CLOCK_FAST_GROWTH=$(DS_ECO_CLOCK_FAST_GROWTH)
	$(call unless_done,eco) cp $(FLOW_RESULTS)/5_2_route_eco.odb $(FLOW_RESULTS)/5_2_route.odb
	$(call unless_done,eco) $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_extract.tcl RUN_LOG_NAME_STEM=5_7_eco_extract \
	  DS_ECO_IN=$(FLOW_RESULTS)/5_2_route_eco.odb DS_ECO_SPEF=$(FLOW_RESULTS)/5_eco_after.spef DS_ECO_LABEL=after
	$(call unless_done,eco) $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call unless_done,eco) $(CLOCK_REPORT) RUN_LOG_NAME_STEM=5_8_clock_report DS_CLOCK_ODB=5_route.odb \
	  DS_CLOCK_SDC=5_route.sdc DS_CLOCK_REPORT=$(FLOW_REPORTS)/5_eco_clock_report.txt
	@touch $(call stage_done,eco)

# SECOND CLOCK ROUND
# The ECO stage routes every net again after its clock balance, and the routes move the leaves:
# on release 1.0's block the balance predicted the flops within 24.7 ps at SS and the routed
# block had them within 45.5 ps, from unchanged leaves moved by up to 9.6 ps and leaves that
# gave a cell back 13.4 ps past the prediction (runs/clock-eco.rst). The same script runs again
# on the ECO stage's routed block and its extraction, and the clock nets that it leaves alone
# keep their wires.
eco_clock_inputs = $(SETTINGS)/eco.mk
eco-clock: eco
	$(call check_inputs,eco-clock,$(eco_clock_inputs),eco,,6)
	$(call unless_done,eco-clock) $(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl \
	  RUN_LOG_NAME_STEM=5_11_eco_clock DS_ECO_IN=$(FLOW_RESULTS)/5_2_route_eco.odb \
	  DS_ECO_OUT=$(FLOW_RESULTS)/5_2_route_eco2.odb DS_ECO_SPEF=$(FLOW_RESULTS)/5_eco_after.spef \
	  DS_ECO_SETUP_MARGIN=$(DS_ECO_SETUP_MARGIN) DS_ECO_SETUP_ITERATIONS=$(DS_ECO_SETUP_ITERATIONS) \
	  DS_ECO_HOLD_MARGIN=$(DS_ECO_HOLD_MARGIN) DS_ECO_HOLD_BUFFER_PERCENT=$(DS_ECO_HOLD_BUFFER_PERCENT) \
	  DS_ECO_SLEW_MARGIN=$(DS_ECO_SLEW_MARGIN) DS_ECO_CLOCK_FAST_GROWTH=$(DS_ECO_CLOCK_FAST_GROWTH) \
	  DS_ECO_KEEP_CLOCK_WIRES=1
	$(call unless_done,eco-clock) cp $(FLOW_RESULTS)/5_2_route_eco2.odb $(FLOW_RESULTS)/5_2_route.odb
	$(call unless_done,eco-clock) $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_extract.tcl RUN_LOG_NAME_STEM=5_12_eco_extract \
	  DS_ECO_IN=$(FLOW_RESULTS)/5_2_route_eco2.odb DS_ECO_SPEF=$(FLOW_RESULTS)/5_eco2_after.spef DS_ECO_LABEL=after
	$(call unless_done,eco-clock) $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call unless_done,eco-clock) $(CLOCK_REPORT) RUN_LOG_NAME_STEM=5_13_clock_report DS_CLOCK_ODB=5_route.odb \
	  DS_CLOCK_SDC=5_route.sdc DS_CLOCK_REPORT=$(FLOW_REPORTS)/5_eco_clock2_report.txt
	@touch $(call stage_done,eco-clock)

# SLEW REPAIR AND THRESHOLD SWAPS AFTER THE ECO STAGE
# Slew and capacitance are repaired on the routed block's own extraction, and the nets that
# changed are routed again (flow/eco_slew.tcl), then extracted. Logic cells on paths within the
# margin go to their SLVT twins on that block and extraction (flow/eco_vt.tcl). Then, in a session with the fast corner alone,
# as sign-off times it, LVT cells on hold paths within their margin go to their RVT twins
# (flow/eco_hold.tcl). The wires stay, so only the filler cells and the stage's clock report
# follow.
eco_vt_inputs = $(SETTINGS)/eco_vt.mk $(FLOW_DIR)/eco_vt.tcl $(FLOW_DIR)/eco_hold.tcl $(FLOW_DIR)/eco_slew.tcl \
  $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/hooks/padding.tcl $(FLOW_DIR)/hooks/via_corners.tcl
eco-vt: eco-clock
	$(call check_inputs,eco-vt,$(eco_vt_inputs),eco-clock,,6)
	$(call unless_done,eco-vt) $(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(FLOW_DIR)/eco_slew.tcl \
	  RUN_LOG_NAME_STEM=5_14_eco_slew DS_ECO_IN=$(FLOW_RESULTS)/5_2_route_eco2.odb \
	  DS_ECO_OUT=$(FLOW_RESULTS)/5_2_route_eco3.odb DS_ECO_SPEF=$(FLOW_RESULTS)/5_eco2_after.spef \
	  DS_ECO_SLEW_FIX_MARGIN=$(DS_ECO_SLEW_FIX_MARGIN)
	$(call unless_done,eco-vt) $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_extract.tcl RUN_LOG_NAME_STEM=5_15_eco_extract \
	  DS_ECO_IN=$(FLOW_RESULTS)/5_2_route_eco3.odb DS_ECO_SPEF=$(FLOW_RESULTS)/5_eco3_after.spef DS_ECO_LABEL=after
	$(call unless_done,eco-vt) $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_vt.tcl RUN_LOG_NAME_STEM=5_9_eco_vt \
	  DS_ECO_IN=$(FLOW_RESULTS)/5_2_route_eco3.odb DS_ECO_OUT=$(FLOW_RESULTS)/5_2_route.odb \
	  DS_ECO_SPEF=$(FLOW_RESULTS)/5_eco3_after.spef DS_ECO_VT_MARGIN=$(DS_ECO_VT_MARGIN)
	$(call unless_done,eco-vt) $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_hold.tcl RUN_LOG_NAME_STEM=5_9_eco_hold \
	  CORNERS=fast DS_ECO_IN=$(FLOW_RESULTS)/5_2_route.odb DS_ECO_OUT=$(FLOW_RESULTS)/5_2_route.odb \
	  DS_ECO_SPEF=$(FLOW_RESULTS)/5_eco3_after.spef DS_ECO_HOLD_VT_MARGIN=$(DS_ECO_HOLD_VT_MARGIN)
	$(call unless_done,eco-vt) $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call unless_done,eco-vt) $(CLOCK_REPORT) RUN_LOG_NAME_STEM=5_10_clock_report DS_CLOCK_ODB=5_route.odb \
	  DS_CLOCK_SDC=5_route.sdc DS_CLOCK_REPORT=$(FLOW_REPORTS)/5_eco_vt_clock_report.txt
	@touch $(call stage_done,eco-vt)

# FINAL REPORT AND GDS
# The GDS is read back and fails on any shape above M7.
GDS_LAYERS = klayout -b -r $(FLOW_DIR)/gds_layers.py -rd gds=$(FLOW_RESULTS)/6_final.gds \
  -rd map=$(PLATFORM_COPY)/KLayout/asap7.lyt -rd full=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
  > $(FLOW_LOGS)/6_gds_layers.log 2>&1; status=$$?; \
  cat $(FLOW_LOGS)/6_gds_layers.log; exit $$status
final: eco-vt
	$(call check_inputs,final,$(final_inputs),eco-vt,,6)
	$(call unless_done,final) $(ORFS) do-finish
	$(call unless_done,final) $(ORFS) do-gds
	$(call unless_done,final) { $(GDS_LAYERS); }
	@touch $(call stage_done,final)

final-report:
	$(GDS_LAYERS)
