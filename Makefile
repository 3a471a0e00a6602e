# Directory cache slice: build, test and flow entry points.
# build/ may be a link to a cache folder; every result is rebuilt from committed files.

SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/dirslice.toml
BUILD := build

.PHONY: all ci test design-files function-check early clean help

all: help

help:
	@echo "make ci          CI: lock, design, bench, mutants; flow to global placement; early sign-off; floorplan checks"
	@echo "make bench       every testbench run on the RTL (Verilator)"
	@echo "make test-models unit bench of the macro simulation models"
	@echo "make model       Murphi protocol and pipeline models (rumur)"
	@echo "make reset-sim   four-state reset simulation (Icarus)"
	@echo "make synth | floorplan | place   flow stages (ORFS), results under build/flow"
	@echo "make flow-check  placed design against its constraints and supplies"
	@echo "make fp-check    placed design against the floorplan and scan targets"

include model/model.mk
include tb/bench.mk
include tests/models/models.mk
include tests/reset/reset.mk
include flow/flow.mk

# SIGN-OFF
# design.json names the RTL for signoff, rtl/files.f for the flow and the bench; they must agree.
design-files:
	python3 -c 'import json,sys; listed=[l.strip() for l in open("rtl/files.f") if l.strip()]; named=json.load(open("design.json"))["files"]; sys.exit(0 if listed==named else "design.json files differ from rtl/files.f")'

function-check: design-files
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,goals --out $(BUILD)/signoff/function

early: flow-check
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED_ODB) --out $(BUILD)/signoff/early

# CI
ci: test-models function-check flow-check fp-check early

test: ci

clean:
	rm -rf $(BUILD)/*
