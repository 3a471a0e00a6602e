# HAND-OFF VIEWS
# Built from the final database, or from any other one named by VIEWS_ODB, whose GDS must lie
# beside it. Every view is remade when the database changes.

VIEWS_ODB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS ?= $(dir $(VIEWS_ODB))6_final.gds
VIEWS_DIR ?= $(REPO_ROOT)/build/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift
VIEWS_PLATFORM = $(PLATFORM_COPY)

VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/dirslice_$(corner).lib)
VIEWS_EARLY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/dirslice_$(corner)_early.lib)
VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/dirslice_$(corner).spef)
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/dirslice_$(mode).sdc)
VIEWS_ALL = $(VIEWS_DIR)/dirslice.gds $(VIEWS_DIR)/dirslice.lef $(VIEWS_DIR)/dirslice.v \
  $(VIEWS_SPEF) $(VIEWS_LIBERTY) $(VIEWS_EARLY) $(VIEWS_SDC)
VIEWS_SCRIPTS = $(FLOW_DIR)/views

.PHONY: views views-force

views: $(VIEWS_ALL)
	@echo "views: $(VIEWS_DIR), from $(VIEWS_ODB)"
	@cat $(VIEWS_DIR)/build_times.txt

# Each step puts its wall time in build_times.txt, in place of its line from an earlier run.
# $(1) names the step, $(2) is its command.
define views_timed
	@mkdir -p $(VIEWS_WORK)
	@start=$$(date +%s); { $(2); }; status=$$?; \
	times=$(VIEWS_DIR)/build_times.txt; { grep -v '^$(1):' $$times 2>/dev/null; \
	  echo "$(1): $$(( $$(date +%s) - start )) s$$( [ $$status -eq 0 ] || echo ', failed')"; } > $$times.tmp; \
	mv $$times.tmp $$times; \
	exit $$status
endef

# SOURCE
# The stamp holds the database's and the GDS's path, size and date, and is rewritten only when
# one of them changes.
$(VIEWS_WORK)/source.txt: views-force
	@mkdir -p $(VIEWS_WORK)
	@test -f $(VIEWS_ODB) || { echo "views: no database $(VIEWS_ODB)"; exit 1; }
	@test -f $(VIEWS_GDS) || { echo "views: no GDS $(VIEWS_GDS) beside the database"; exit 1; }
	@new="$$(realpath $(VIEWS_ODB)) $$(stat -c '%s %Y' $(VIEWS_ODB)) $$(realpath $(VIEWS_GDS)) $$(stat -c '%s %Y' $(VIEWS_GDS))"; \
	if [ "$$new" != "$$(cat $@ 2>/dev/null)" ]; then \
	  echo "$$new" > $@; rm -f $(VIEWS_DIR)/build_times.txt; \
	fi

# GDS
$(VIEWS_DIR)/dirslice.gds: $(VIEWS_WORK)/source.txt
	$(call views_timed,gds,cp $(VIEWS_GDS) $@.tmp && mv $@.tmp $@)

# LEF ABSTRACT
$(VIEWS_DIR)/dirslice.lef: $(VIEWS_WORK)/source.txt $(VIEWS_SCRIPTS)/write_lef.py $(VIEWS_SCRIPTS)/pin_order.py \
  $(REPO_ROOT)/doc/interface.rst
	$(call views_timed,lef,timeout 600 openroad -python -exit $(VIEWS_SCRIPTS)/write_lef.py $(VIEWS_ODB) $@.tmp \
	  > $(VIEWS_WORK)/lef.log 2>&1 && mv $@.tmp $@ || { tail -n 5 $(VIEWS_WORK)/lef.log; false; })

# NETLIST AND PARASITICS
$(VIEWS_DIR)/dirslice.v $(VIEWS_DIR)/dirslice_SS.spef &: $(VIEWS_WORK)/source.txt $(VIEWS_SCRIPTS)/export.tcl | platform
	$(call views_timed,netlist and parasitics,VIEWS_ODB=$(VIEWS_ODB) VIEWS_NETLIST=$(VIEWS_DIR)/dirslice.v \
	  VIEWS_SPEF=$(VIEWS_DIR)/dirslice_SS.spef VIEWS_RCX_RULES=$(VIEWS_PLATFORM)/rcx_patterns.rules \
	  timeout 3600 openroad -no_splash -threads 4 -exit $(VIEWS_SCRIPTS)/export.tcl > $(VIEWS_WORK)/export.log 2>&1 \
	  || { tail -n 5 $(VIEWS_WORK)/export.log; false; })

$(VIEWS_DIR)/dirslice_TT.spef $(VIEWS_DIR)/dirslice_FF.spef: $(VIEWS_DIR)/dirslice_SS.spef
	ln -f $< $@

# TIMING MODELS
$(VIEWS_WORK)/model_func.sdc: $(REPO_ROOT)/constraints/func.sdc
	@mkdir -p $(VIEWS_WORK)
	test $$(grep -c '^set_driving_cell ' $<) -eq 1 || { echo "views: func.sdc has no single set_driving_cell"; exit 1; }
	grep -v '^set_driving_cell ' $< > $@

# The late model of each corner, with the outputs' earliest and latest arrivals, then its early
# copy (flow/views/early_model.py). Static patterns keep the early names from the late rule.
$(VIEWS_LIBERTY): $(VIEWS_DIR)/dirslice_%.lib: $(VIEWS_DIR)/dirslice_%.spef $(VIEWS_WORK)/model_func.sdc \
  $(VIEWS_SCRIPTS)/liberty.tcl $(VIEWS_SCRIPTS)/libraries.tcl | platform
	$(call views_timed,liberty $*,VIEWS_CORNER=$* VIEWS_PLATFORM=$(VIEWS_PLATFORM) VIEWS_ODB=$(VIEWS_ODB) \
	  VIEWS_SPEF=$< VIEWS_MODEL_SDC=$(VIEWS_WORK)/model_func.sdc VIEWS_LIBERTY=$@.tmp \
	  VIEWS_ARRIVALS=$(VIEWS_WORK)/arrivals_$*.tsv \
	  timeout 3600 openroad -no_splash -threads 4 -exit $(VIEWS_SCRIPTS)/liberty.tcl \
	  > $(VIEWS_WORK)/liberty_$*.log 2>&1 && mv $@.tmp $@ || { tail -n 5 $(VIEWS_WORK)/liberty_$*.log; false; })

$(VIEWS_EARLY): $(VIEWS_DIR)/dirslice_%_early.lib: $(VIEWS_DIR)/dirslice_%.lib $(VIEWS_SCRIPTS)/early_model.py
	$(call views_timed,early liberty $*,python3 $(VIEWS_SCRIPTS)/early_model.py $< $(VIEWS_WORK)/arrivals_$*.tsv $@.tmp \
	  && mv $@.tmp $@)

# CONSTRAINTS
$(VIEWS_DIR)/dirslice_%.sdc: $(REPO_ROOT)/constraints/%.sdc $(VIEWS_DIR)/dirslice_SS.spef \
  $(VIEWS_SCRIPTS)/sdc.tcl $(VIEWS_SCRIPTS)/libraries.tcl | platform
	$(call views_timed,sdc $*,VIEWS_PLATFORM=$(VIEWS_PLATFORM) VIEWS_ODB=$(VIEWS_ODB) \
	  VIEWS_SPEF=$(VIEWS_DIR)/dirslice_SS.spef VIEWS_MODE_SDC=$< VIEWS_SDC=$(VIEWS_WORK)/$*.sdc \
	  timeout 3600 openroad -no_splash -threads 4 -exit $(VIEWS_SCRIPTS)/sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 \
	  && { echo "# Generated by flow/views/sdc.tcl from constraints/$*.sdc on $(VIEWS_ODB)"; \
	       echo "# Times in ps and capacitances in fF. Port budgets count from the registers' mean clock arrival at SS."; \
	       cat $(VIEWS_WORK)/$*.sdc; } > $@ || { tail -n 5 $(VIEWS_WORK)/sdc_$*.log; false; })
