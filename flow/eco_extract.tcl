source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DS_ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(DS_FLOW_SDC)
set_propagated_clock [all_clocks]

# EXTRACTION
# Extraction alone does not annotate the timer, so the parasitics are read back from the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(DS_ECO_SPEF)
read_spef $::env(DS_ECO_SPEF)
foreach corner {slow fast} {
  puts [format "eco: %-7s %-4s setup WNS %8.1f TNS %10.1f, hold WNS %8.1f TNS %10.1f (ps)" $::env(DS_ECO_LABEL) $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
