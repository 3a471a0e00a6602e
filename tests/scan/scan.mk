# SCAN SHIFT SIMULATION
# Icarus runs the netlist on the kit's cell models with scan_en at 1. Any netlist that
# write_verilog gives from a stitched database will do, with the chain list that
# flow/scan_stitch.tcl wrote for it: the tree stage stitches the chains again by leaf and writes
# 4_cts_scan_chains.txt. With SCAN_CHAINS empty the lengths are only measured.

FLOW_HOME    ?= /opt/orfs/flow
SCAN_NETLIST ?= build/flow/results/asap7/dirslice/base/6_final.v
SCAN_CHAINS  ?= build/flow/results/asap7/dirslice/base/4_cts_scan_chains.txt
SCAN_BUILD   ?= build/scan
SCAN_MACROS  ?= rtl/models/fakeram_256x128.sv rtl/models/fakeregfile_64x64.sv

SCAN_CELL_DIR    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELL_MODELS := $(addprefix $(SCAN_CELL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)

.PHONY: scan-sim

# CELL MODELS
# The kit models the RVT cells only, so the run-time copy repeats them for LVT and SLVT, with
# each primitive once. Flop outputs get 10 ps there. With zero-delay clock buffers, a flop deeper
# in the tree would otherwise take its neighbour's new value on the same edge.
$(SCAN_BUILD)/cells.v: $(SCAN_CELL_MODELS)
	@mkdir -p $(SCAN_BUILD)
	awk '/^primitive/ { keep = !seen[$$2]++ } keep { print } /^endprimitive/ { keep = 0 }' $^ > $@.tmp
	for flavour in L R SL; do \
	  sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	    -e 's/^\(\s*\)buf (QN, int_fwire_IQN);/\1buf #0.01 (QN, int_fwire_IQN);/' $^ >> $@.tmp || exit 1; \
	done
	mv $@.tmp $@

# SIMULATION
scan-sim: $(SCAN_BUILD)/cells.v
	@test -f $(SCAN_NETLIST) || { echo "scan-sim: no netlist $(SCAN_NETLIST)"; exit 1; }
	@test -z "$(SCAN_CHAINS)" || test -f $(SCAN_CHAINS) || { echo "scan-sim: no chain list $(SCAN_CHAINS)"; exit 1; }
	iverilog -g2012 -s scan_tb -o $(SCAN_BUILD)/scan_tb.vvp tests/scan/scan_tb.sv tests/scan/physical_cells.v \
	  $(SCAN_BUILD)/cells.v $(SCAN_MACROS) $(SCAN_NETLIST) > $(SCAN_BUILD)/compile.log 2>&1 \
	  || { tail -n 20 $(SCAN_BUILD)/compile.log; exit 1; }
	flops=$$(grep -c '^ *SDFHx[0-9]*_ASAP7_75t_' $(SCAN_NETLIST)); \
	test $$flops -gt 0 || { echo "scan-sim: no scan flop in $(SCAN_NETLIST)"; exit 1; }; \
	start=$$(date +%s); \
	vvp -n $(SCAN_BUILD)/scan_tb.vvp +flops=$$flops $(if $(SCAN_CHAINS),+chains=$(SCAN_CHAINS)) \
	  > $(SCAN_BUILD)/scan.log 2>&1; status=$$?; \
	cat $(SCAN_BUILD)/scan.log; echo "scan-sim: $$flops scan flops, $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^SCAN PASS$$' $(SCAN_BUILD)/scan.log && ! grep -q '^SCAN FAIL' $(SCAN_BUILD)/scan.log
