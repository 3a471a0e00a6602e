# Directory cache slice: build, test and flow entry points.
# build/ may be a link to a cache folder; every result is rebuilt from committed files.

SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/dirslice.toml
BUILD := build

.PHONY: all ci test design-files function-check early clean help own-checks signoff port-tables

all: help

help:
	@echo "make ci          CI: lock, design, bench, mutants; reduced platform; flow to global placement; early sign-off; floorplan checks"
	@echo "make bench       every testbench run on the RTL (Verilator)"
	@echo "make test-models unit bench of the macro simulation models"
	@echo "make model       Murphi protocol and pipeline models (rumur)"
	@echo "make reset-sim   four-state reset simulation (Icarus)"
	@echo "make synth | floorplan | place   flow stages (ORFS), results under build/flow"
	@echo "make flow-check  placed design against its constraints and supplies"
	@echo "make fp-check    placed design against the floorplan and scan targets"
	@echo "make views       hand-off views from the final database under build/views (VIEWS_ODB=... for another)"
	@echo "make views-check LEF against database and GDS, Liberty against the block's flat timing"
	@echo "make platform-check  the reduced platform holds no layer above M7"
	@echo "make signoff     everything to GDS, the own checks, the views, and signoff run in full"
	@echo "make port-tables the integration notes' port tables, from the full sign-off run and the views' checks"

include model/model.mk
include tb/bench.mk
include tests/models/models.mk
include tests/reset/reset.mk
include tests/scan/scan.mk
include flow/flow.mk
include flow/views/views.mk
include tests/views/checks.mk

# SIGN-OFF
# design.json names the RTL for signoff, rtl/files.f for the flow and the bench; they must agree.
design-files:
	python3 -c 'import json,sys; listed=[l.strip() for l in open("rtl/files.f") if l.strip()]; named=json.load(open("design.json"))["files"]; sys.exit(0 if listed==named else "design.json files differ from rtl/files.f")'

# The outline goal is measured by sign-off's placement check, which CI runs on a legalised copy
# of the global placement.
function-check: design-files ci-legal
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,placement,goals \
	  -D odb=$(CI_LEGAL_ODB) --out $(BUILD)/signoff/function

early: flow-check
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED_ODB) --out $(BUILD)/signoff/early

# OWN CHECKS ON THE FINAL DATABASE
# What signoff does not measure: outline, starting utilisation, pins, layers and chains, the
# SLVT share, and the clock tree's insertion delay and skew.
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb

own-checks:
	status=0; \
	openroad -python -exit flow/check_floorplan.py $(FINAL_ODB) --floorplan $(FLOW_FLOORPLAN_ODB) \
	  --config flow/config.mk > $(FLOW_LOGS)/final_fp_check.log 2>&1 || status=1; \
	cat $(FLOW_LOGS)/final_fp_check.log; \
	openroad -python -exit flow/check_vt.py $(FINAL_ODB) > $(FLOW_LOGS)/final_vt_check.log 2>&1 || status=1; \
	cat $(FLOW_LOGS)/final_vt_check.log; \
	$(MAKE) --no-print-directory -f flow/flow.mk clock-check || status=1; \
	exit $$status

# FULL SIGN-OFF
# Every step runs however the ones before it ended, so that each check is judged; the target
# fails if any did. SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff:
	status=0; \
	$(MAKE) --no-print-directory -f flow/flow.mk final || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory reset-sim || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full || status=1; \
	exit $$status

# PORT TABLES OF THE INTEGRATION NOTES
# Generated from the full sign-off run's timing and from the Liberty check's top; PORT_TABLES_RUN
# names the run in each file's header.
PORT_TABLES_RUN ?= $(shell git rev-parse --short HEAD)
port-tables:
	mkdir -p doc/generated
	python3 flow/views/port_slack.py $(BUILD)/signoff/full --mode func --run "$(PORT_TABLES_RUN)" \
	  > doc/generated/port_slack_func.rst.tmp
	python3 flow/views/port_slack.py $(BUILD)/signoff/full --mode shift --run "$(PORT_TABLES_RUN)" \
	  > doc/generated/port_slack_shift.rst.tmp
	python3 flow/views/port_ranges.py $(VIEWS_DIR) --run "$(PORT_TABLES_RUN)" > doc/generated/port_ranges.rst.tmp
	for file in port_slack_func port_slack_shift port_ranges; do \
	  mv doc/generated/$$file.rst.tmp doc/generated/$$file.rst; done

# CI
ci: test-models function-check platform-check flow-check fp-check early

test: ci

clean:
	rm -rf $(BUILD)/*
