# GDS
# The kit ships no layout for the fakeram and fakeregfile macros, so their cells stay empty in
# the merged GDS.
export GDS_ALLOW_EMPTY = fake.*

# FINAL REPORT
# The stock final report reads the extracted parasitics, and prints no slack with the metrics
# skipped.
export POST_FINAL_REPORT_TCL = $(REPO_ROOT)/flow/hooks/slack.tcl
