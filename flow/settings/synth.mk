# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export SYNTH_CANONICALIZE_TCL = $(REPO_ROOT)/flow/hooks/synth_canonicalize.tcl
export DS_CELLS_DIR = $(REPO_ROOT)/flow/cells
