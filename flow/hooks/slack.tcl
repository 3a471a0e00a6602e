# SLACK BY CORNER
# Worst and total negative slack at each corner, and the worst endpoints, in the log.
foreach corner {slow fast} {
  puts [format "slack: %-4s setup WNS %8.1f TNS %10.1f, hold WNS %8.1f TNS %10.1f (ps)" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
