# TESTBENCH
# Builds the bench against the RTL and the macro models with Verilator, then
# runs every run from the project's root. A run passes when its last line, not
# counting the simulator's own report lines, is BENCH PASS.

BUILD ?= build
BENCH_DIR := $(BUILD)/tb
BENCH_BIN := $(BENCH_DIR)/obj/Vdirslice_tb
BENCH_PERIOD_NS := 1.111
BENCH_JOBS ?= 4
BENCH_RUNS := test=workload test=workload,seed=3 test=word_forward test=victim test=fill_race \
              test=fill_bound+victim_bound test=fill_updates test=set_conflict test=ring_reset+disable \
              test=ecc_fill test=stress,seed=7 test=vectors+cex
BENCH_MODELS ?= $(wildcard rtl/models/*.sv)
BENCH_SOURCES := $(shell cat rtl/files.f tb/bench.f 2>/dev/null) $(BENCH_MODELS)

.PHONY: bench bench-build

bench-build: $(BENCH_BIN)

# Only the options of the sign-off build, which takes no flags of ours, so the
# bench must come out right under Verilator's default optimisations.
$(BENCH_BIN): $(BENCH_SOURCES) rtl/files.f tb/bench.f tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal --top-module dirslice_tb \
	  -f rtl/files.f $(BENCH_MODELS) -f tb/bench.f \
	  -Mdir $(BENCH_DIR)/obj > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_BIN)
	@failed=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
	  log=$(BENCH_DIR)/$$run.log; \
	  t0=$$(date +%s.%N); \
	  timeout 120 $(BENCH_BIN) $$args > $$log 2>&1; status=$$?; \
	  t1=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf '%-24s %s %6.2f s  %s\n' "$$run" $$verdict $$(echo "$$t1 - $$t0" | bc) "$$(grep '^FIGURE' $$log | grep -v ' cycles ' | tr '\n' ' ')"; \
	done; \
	printf 'all runs: %.2f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	exit $$failed
