# HOLD THRESHOLD SWAPS, FAST CORNER ALONE
# Run with CORNERS=fast, so that only the fast corner is loaded. Port budgets count from the
# register nearest the mean clock arrival (constraints/func.sdc, at_mean_arrival); with both
# corners loaded that register is the one nearest the mean at both, and at the fast corner its
# early arrival can differ by several ps from that of the register nearest the fast mean alone,
# which sign-off, one corner a session, takes. On the tenth pass, whose two-corner stages read
# the worst hold as +4.8 ps at FF, sign-off found 27 mesh link inputs (u_mesh/we_stage1)
# missing hold by up to 1.8 ps at FF (runs/tenth-full-pass.rst, section Hold at the mesh inputs).
# Here the extraction is read first and the SDC after it, as sign-off does, and each endpoint
# within the margin at FF gets the LVT logic cells on its path swapped to their RVT twins (same
# footprint and pins, so the wires stay); where that is not enough, its capture flop too.
if {$::env(CORNERS) ne "fast"} {
  error "eco_hold: corners '$::env(CORNERS)'; run with CORNERS=fast"
}
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DS_ECO_IN)
read_spef $::env(DS_ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(DS_FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc report_hold {label} {
  puts [format "eco_hold: %-7s fast hold WNS %8.1f TNS %10.1f, setup WNS %8.1f (ps)" $label \
    [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::worst_slack -max]]
}
report_hold before

# The twin of a cell in another threshold flavour, or NULL where it has none or another size.
proc twin {inst flavour} {
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)L$} [$master getName] -> stem]} {
    return NULL
  }
  set other [[ord::get_db] findMaster ${stem}$flavour]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return NULL
  }
  return $other
}

# The database instance of a pin's cell, or NULL for a port. Looked up through the timer, since
# findInst takes a name with its escapes, such as u_mesh/we_stage1\[17\]$_DFF_P_.
proc db_inst {pin} {
  if {[$pin is_top_level_port]} {
    return NULL
  }
  return [sta::sta_to_db_inst [$pin instance]]
}

set margin $::env(DS_ECO_HOLD_VT_MARGIN)
set logic_swaps 0
set flop_swaps 0
for {set round 0} {$round < 10} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    break
  }
  set round_swaps 0
  foreach path $paths {
    set path_swaps 0
    foreach point [get_property $path points] {
      set inst [db_inst [get_property $point pin]]
      if {$inst eq "NULL" || [[$inst getMaster] isSequential]} {
        continue
      }
      set other [twin $inst R]
      if {$other ne "NULL"} {
        $inst swapMaster $other
        incr path_swaps
      }
    }
    if {!$path_swaps} {
      set end [db_inst [get_property $path endpoint]]
      if {$end ne "NULL" && [[$end getMaster] isSequential]} {
        set other [twin $end R]
        if {$other ne "NULL"} {
          $end swapMaster $other
          incr flop_swaps
          incr path_swaps
        }
      }
    }
    incr round_swaps $path_swaps
  }
  incr logic_swaps $round_swaps
  puts "eco_hold: round $round, [llength $paths] endpoints within $margin ps at FF, $round_swaps cells swapped"
  if {!$round_swaps} {
    break
  }
}
puts "eco_hold: [expr {$logic_swaps - $flop_swaps}] logic cells and $flop_swaps flops swapped from LVT to RVT"
report_hold after
foreach path [find_timing_paths -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
  puts [format "eco_hold: %8.1f ps  %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

write_db $::env(DS_ECO_OUT)
