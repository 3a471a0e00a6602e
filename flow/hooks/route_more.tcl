# MORE ROUTING ITERATIONS
# Sourced by the flow's detail_route.tcl after its detailed_route call, in the same session, as
# the flow's own antenna loop calls the router again. The first call stops after
# DETAILED_ROUTE_END_ITERATION + 1 iterations. Its result is kept as 5_2_route_first.odb with
# its violation report, and when it left more than none but at most DS_ROUTE_MORE_BOUND
# violations, the router is called again on its wires for up to DS_ROUTE_MORE_ITER + 1 more
# iterations; a second call starts its schedule of rip-up modes again and stops early once no
# violation is left. The bound keeps a result that does not converge from taking hours: each
# iteration of the second pass, with about 15,000 violations, took half an hour on 14 threads
# (runs/second-full-pass.rst). The decision depends on the violation count alone, so the
# stage repeats at a fixed thread count.

proc ds_route_violations {report} {
  if {![file exists $report]} {
    error "route_more: $report was not written"
  }
  set handle [open $report]
  set count 0
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $handle
  return $count
}

set ds_report $::env(REPORTS_DIR)/5_route_drc.rpt
set ds_first [ds_route_violations $ds_report]
file copy -force $ds_report $::env(REPORTS_DIR)/5_route_drc_first.rpt
orfs_write_db $::env(RESULTS_DIR)/5_2_route_first.odb
puts "route_more: $ds_first violations after the first call"

if {$ds_first == 0} {
  puts "route_more: clean, no second call"
} elseif {$ds_first > $::env(DS_ROUTE_MORE_BOUND)} {
  puts "route_more: more than $::env(DS_ROUTE_MORE_BOUND) violations, no second call"
} else {
  log_cmd detailed_route -output_drc $ds_report -output_maze $::env(RESULTS_DIR)/maze.log \
    -or_seed $::env(OR_SEED) -droute_end_iter $::env(DS_ROUTE_MORE_ITER) -verbose 1 \
    -drc_report_iter_step 5
  puts "route_more: [ds_route_violations $ds_report] violations after the second call"
}
