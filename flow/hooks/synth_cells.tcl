read_db $::env(RESULTS_DIR)/1_synth.odb
source [file join [file dirname [info script]] unit_table.tcl]
ds_unit_table $::env(REPORTS_DIR)/synth_cells_by_unit.txt "Synthesized netlist"
