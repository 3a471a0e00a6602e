source $::env(SCRIPTS_DIR)/load.tcl
# Another database of the place stage can be reported with DS_REPORT_ODB, for example before repair.
if {[info exists ::env(DS_REPORT_ODB)]} {
  load_design $::env(DS_REPORT_ODB) 2_floorplan.sdc
} else {
  load_design 3_place.odb 3_place.sdc
}
estimate_parasitics -placement
source [file join [file dirname [info script]] unit_table.tcl]

# CELLS
ds_unit_table $::env(REPORTS_DIR)/place_cells_by_unit.txt "Placed netlist, after scan and repair"

# SLACK BY CORNER
set out [open $::env(REPORTS_DIR)/place_timing.txt w]
puts $out "Placed design, estimated parasitics, ideal clocks (ps)"
puts $out [format "%-6s %10s %12s %10s %12s" corner setup_wns setup_tns hold_wns hold_tns]
foreach corner {slow fast} {
  puts $out [format "%-6s %10.1f %12.1f %10.1f %12.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}

# WORST PATHS
# One path per endpoint at the slow corner. The unit is the first level of the register's name.
proc unit_of {name} {
  return [expr {[regexp {^([^/.]+)[/.]} $name -> top] ? $top : "(top)"}]
}
puts $out ""
puts $out "Worst setup paths at the slow corner"
puts $out [format "%8s %6s %-14s %-14s %s" slack levels start_unit end_unit "start -> end"]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set levels [expr {[llength [get_property $path points]] / 2}]
  puts $out [format "%8.1f %6d %-14s %-14s %s -> %s" [get_property $path slack] $levels \
    [unit_of $start] [unit_of $end] $start $end]
}
# VIOLATIONS BY UNIT PAIR
# Every failing endpoint at the slow corner, counted by the units of its worst path, with the
# register names stripped of their indices.
set pairs {}
set pair_count {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  regsub -all {\[[0-9]+\]} [regsub {/[^/]+$} $start ""] {[*]} start_family
  regsub -all {\[[0-9]+\]} [regsub {/[^/]+$} $end ""] {[*]} end_family
  set key "[unit_of $start] -> [unit_of $end]"
  set slack [get_property $path slack]
  dict incr pair_count $key
  if {![dict exists $pairs $key] || $slack < [lindex [dict get $pairs $key] 0]} {
    dict set pairs $key [list $slack $start_family $end_family]
  }
}
puts $out ""
puts $out "Failing endpoints at the slow corner by unit pair, with the worst path's registers"
puts $out [format "%-26s %9s %8s  %s" "start -> end" endpoints worst "worst registers"]
foreach key [lsort -command {apply {{a b} {
  upvar 1 pairs pairs
  expr {[lindex [dict get $pairs $a] 0] < [lindex [dict get $pairs $b] 0] ? -1 : 1}
}}} [dict keys $pairs]] {
  lassign [dict get $pairs $key] slack start_family end_family
  puts $out [format "%-26s %9d %8.1f  %s -> %s" $key [dict get $pair_count $key] $slack $start_family $end_family]
}
close $out
puts [exec cat $::env(REPORTS_DIR)/place_timing.txt]

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $::env(REPORTS_DIR)/place_worst_slow.rpt
