# CHECKS OF THE HAND-OFF VIEWS
# Each check reads the views under VIEWS_DIR, or the copy named by VIEWS_CHECK_LEF,
# VIEWS_CHECK_GDS or VIEWS_CHECK_LIBERTY (a folder with dirslice_SS.lib, _TT and _FF, and their
# early copies dirslice_SS_early.lib, _TT_early and _FF_early).

VIEWS_CHECKS = $(VIEWS_DIR)/checks
VIEWS_CHECK_LEF ?= $(VIEWS_DIR)/dirslice.lef
VIEWS_CHECK_GDS ?= $(VIEWS_DIR)/dirslice.gds
VIEWS_CHECK_LIBERTY ?= $(VIEWS_DIR)
PLATFORM_CHECK_DIR ?= $(PLATFORM_COPY)
VIEWS_TESTS = $(REPO_ROOT)/tests/views
KIT = $(FLOW_HOME)/platforms/asap7

.PHONY: views-check views-lef-check views-liberty-check platform-check

views-check: views
	status=0; \
	$(MAKE) --no-print-directory views-lef-check || status=1; \
	$(MAKE) --no-print-directory views-liberty-check || status=1; \
	exit $$status

# LEF ABSTRACT
# Outline, pins and order against the database and the GDS, then the GDS's own layers.
views-lef-check: platform
	@mkdir -p $(VIEWS_CHECKS)
	@for file in $(VIEWS_CHECK_LEF) $(VIEWS_CHECK_GDS) $(VIEWS_ODB); do \
	  test -f $$file || { echo "views-lef-check: no file $$file"; exit 1; }; \
	done
	klayout -b -r $(VIEWS_TESTS)/gds_pins.py -rd gds=$(VIEWS_CHECK_GDS) -rd map=$(PLATFORM_COPY)/KLayout/asap7.lyt \
	  -rd out=$(VIEWS_CHECKS)/gds_pins.json > $(VIEWS_CHECKS)/gds_pins.log 2>&1 \
	  || { cat $(VIEWS_CHECKS)/gds_pins.log; exit 1; }
	status=0; \
	timeout 1800 openroad -python -exit $(VIEWS_TESTS)/check_lef.py $(VIEWS_CHECK_LEF) $(VIEWS_ODB) \
	  $(VIEWS_CHECKS)/gds_pins.json > $(VIEWS_CHECKS)/lef_check.log 2>&1 || status=1; \
	grep '^lef-check' $(VIEWS_CHECKS)/lef_check.log || { tail -n 5 $(VIEWS_CHECKS)/lef_check.log; status=1; }; \
	klayout -b -r $(FLOW_DIR)/gds_layers.py -rd gds=$(VIEWS_CHECK_GDS) -rd map=$(PLATFORM_COPY)/KLayout/asap7.lyt \
	  -rd full=$(KIT)/KLayout/asap7.lyt > $(VIEWS_CHECKS)/gds_layers.log 2>&1 || status=1; \
	cat $(VIEWS_CHECKS)/gds_layers.log; \
	exit $$status

# TIMING MODELS
# The block's own timing, from the netlist and SPEF, is kept for each corner and redone when
# they change. The top around each Liberty model is timed on every call.
$(VIEWS_CHECKS)/flat_%.tsv: $(VIEWS_DIR)/dirslice.v $(VIEWS_DIR)/dirslice_%.spef $(VIEWS_TESTS)/port_timing.tcl \
  $(VIEWS_TESTS)/ports.sdc $(VIEWS_SCRIPTS)/libraries.tcl | platform
	@mkdir -p $(VIEWS_CHECKS)
	VIEWS_PORT_SIDE=flat VIEWS_CORNER=$* VIEWS_PLATFORM=$(VIEWS_PLATFORM) VIEWS_NETLIST=$(VIEWS_DIR)/dirslice.v \
	  VIEWS_SPEF=$(VIEWS_DIR)/dirslice_$*.spef VIEWS_PORT_TIMING=$@.tmp \
	  timeout 3600 sta -no_splash -exit $(VIEWS_TESTS)/port_timing.tcl > $(VIEWS_CHECKS)/flat_$*.log 2>&1 \
	  || { tail -n 5 $(VIEWS_CHECKS)/flat_$*.log; exit 1; }
	! grep -E '^(Warning|Error)' $(VIEWS_CHECKS)/flat_$*.log | grep -v '^Warning 1212:' | head -5 | grep .
	mv $@.tmp $@

# The kit's libraries warn (1212) of timing groups on output ports; any other warning fails.
views-liberty-check: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECKS)/flat_$(corner).tsv)
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
	  liberty=$(VIEWS_CHECK_LIBERTY)/dirslice_$$corner.lib; \
	  early=$(VIEWS_CHECK_LIBERTY)/dirslice_$${corner}_early.lib; \
	  log=$(VIEWS_CHECKS)/model_$$corner.log; \
	  rm -f $(VIEWS_CHECKS)/model_$$corner.tsv; \
	  if [ ! -f $$liberty ]; then echo "views-liberty-check: no model $$liberty"; status=1; continue; fi; \
	  if [ ! -f $$early ]; then echo "views-liberty-check: no early model $$early"; status=1; continue; fi; \
	  VIEWS_PORT_SIDE=model VIEWS_CORNER=$$corner VIEWS_PLATFORM=$(VIEWS_PLATFORM) VIEWS_LIBERTY=$$liberty \
	    VIEWS_LIBERTY_EARLY=$$early \
	    VIEWS_PORT_TIMING=$(VIEWS_CHECKS)/model_$$corner.tsv \
	    timeout 600 sta -no_splash -exit $(VIEWS_TESTS)/port_timing.tcl > $$log 2>&1 \
	    || { tail -n 5 $$log; status=1; continue; }; \
	  if grep -E '^(Warning|Error)' $$log; then status=1; continue; fi; \
	  python3 $(VIEWS_TESTS)/compare_ports.py $(VIEWS_CHECKS)/flat_$$corner.tsv $(VIEWS_CHECKS)/model_$$corner.tsv \
	    $$liberty --corner $$corner > $(VIEWS_CHECKS)/liberty_$$corner.txt 2>&1 || status=1; \
	  cat $(VIEWS_CHECKS)/liberty_$$corner.txt; \
	done; \
	exit $$status

# STACK-REDUCTION SCRIPT
# The reduced platform, or the copy named by PLATFORM_CHECK_DIR, against the installed kit.
platform-check: $(if $(filter $(PLATFORM_COPY),$(PLATFORM_CHECK_DIR)),platform)
	python3 $(VIEWS_TESTS)/check_platform.py $(PLATFORM_CHECK_DIR) $(KIT)
