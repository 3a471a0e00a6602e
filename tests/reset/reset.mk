# RESET SIMULATION
# Icarus Verilog 13 rejects the RTL as written, so the design is read by Yosys
# with read_slang and written out as plain Verilog, which Icarus simulates in
# four states. RESET_RTL_DIR can point at a copy of rtl/ with the same file
# names.

BUILD ?= build
RESET_DIR := $(BUILD)/reset
RESET_RTL_DIR ?= rtl
RESET_SOURCES := $(patsubst rtl/%,$(RESET_RTL_DIR)/%,$(shell cat rtl/files.f 2>/dev/null)) \
                 $(wildcard $(RESET_RTL_DIR)/models/*.sv)
RESET_BENCH := tests/reset/reset_tb.sv
RESET_ARGS ?=

.PHONY: reset-sim reset-rtl-read

# Elaborated design
$(RESET_DIR)/dirslice.v: $(RESET_SOURCES) rtl/files.f
	@mkdir -p $(RESET_DIR)
	@test -n "$(RESET_SOURCES)" || { echo "reset-sim: no RTL sources"; exit 1; }
	yosys -q -l $(RESET_DIR)/yosys.log \
	  -p "read_slang --top dirslice $(RESET_SOURCES); bwmuxmap; write_verilog -noattr $@.tmp"
	mv $@.tmp $@

$(RESET_DIR)/reset.vvp: $(RESET_DIR)/dirslice.v $(RESET_BENCH)
	iverilog -g2012 -s reset_tb -o $@ $(RESET_BENCH) $(RESET_DIR)/dirslice.v \
	  > $(RESET_DIR)/iverilog.log 2>&1 || { cat $(RESET_DIR)/iverilog.log; exit 1; }

reset-sim: $(RESET_DIR)/reset.vvp
	@start=$$(date +%s.%N); \
	timeout 300 vvp -n $(RESET_DIR)/reset.vvp $(RESET_ARGS) > $(RESET_DIR)/reset.log 2>&1; status=$$?; \
	grep -e '^RESET' $(RESET_DIR)/reset.log; \
	printf 'reset-sim: %.1f s in vvp, log %s\n' $$(echo "$$(date +%s.%N) - $$start" | bc) $(RESET_DIR)/reset.log; \
	last=$$(grep '^RESET' $(RESET_DIR)/reset.log | tail -n 1); \
	grep -A1 '^ERROR' $(RESET_DIR)/reset.log | head -20; \
	test $$status -eq 0 && test "$$last" = "RESET PASS" \
	  && ! grep -q -e 'RESET FAIL' -e '^ERROR' $(RESET_DIR)/reset.log

# Icarus on the RTL itself. This fails while Icarus rejects the RTL and lists
# each rejected line once. Assertions are left out, because Icarus stops at
# the first concurrent assertion before it elaborates anything.
reset-rtl-read:
	@mkdir -p $(RESET_DIR)
	@iverilog -g2012 -gno-assertions -s dirslice -o $(RESET_DIR)/rtl_read.vvp $(RESET_SOURCES) \
	  > $(RESET_DIR)/rtl_read.log 2>&1; status=$$?; \
	grep ': error:' $(RESET_DIR)/rtl_read.log | sort -t: -k1,1 -k2,2n -u; \
	echo "iverilog exit $$status, $$(grep -c ': error:' $(RESET_DIR)/rtl_read.log) errors, log $(RESET_DIR)/rtl_read.log"; \
	exit $$status
