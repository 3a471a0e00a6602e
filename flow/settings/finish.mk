# GDS
# The kit ships no layout for the fakeram and fakeregfile macros, so their cells stay empty in
# the merged GDS.
export GDS_ALLOW_EMPTY = fake.*

# FINAL REPORT
# Before the final database is written, the cells added by repair get their supply pins and
# nets named like a cell are renamed (flow/hooks/final_pre.tcl).
export PRE_FINAL_REPORT_TCL = $(REPO_ROOT)/flow/hooks/final_pre.tcl
# The stock final report reads the extracted parasitics, and prints no slack with the metrics
# skipped.
export POST_FINAL_REPORT_TCL = $(REPO_ROOT)/flow/hooks/slack.tcl
