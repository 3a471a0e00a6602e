source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DS_ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(DS_FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# The wires are final, so the extraction after the ECO stage's router serves every net here.
read_spef $::env(DS_ECO_SPEF)
proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "eco_vt: %-7s %-4s setup WNS %8.1f TNS %10.1f, hold WNS %8.1f TNS %10.1f (ps)" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}
report_slack before

# THRESHOLD SWAPS
# Routing every net again after the ECO stage's repair left a few setup misses on the write
# queue's gate enables (runs/ninth-full-pass.rst). A logic cell on a path within the margin
# goes to its SLVT twin, which has the same footprint and pins, so the wires stay as they are
# and no routing follows. repair_timing limited to threshold swaps crashed here on a routed
# block with its extraction read back. Cells are looked up through the timer, since findInst
# takes a name with its escapes and misses every instance whose name holds brackets.
set margin $::env(DS_ECO_VT_MARGIN)
set swapped 0
for {set round 0} {$round < 10} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    break
  }
  set round_swaps 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [$inst getMaster]
      if {[$master isSequential] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
        continue
      }
      set twin [[ord::get_db] findMaster ${stem}SL]
      if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
        continue
      }
      $inst swapMaster $twin
      incr round_swaps
    }
  }
  incr swapped $round_swaps
  puts "eco_vt: round $round, [llength $paths] endpoints within $margin ps, $round_swaps cells swapped"
  if {!$round_swaps} {
    break
  }
}
puts "eco_vt: $swapped cells swapped to SLVT"
report_slack after

write_db $::env(DS_ECO_OUT)
