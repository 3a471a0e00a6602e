# CLOCK CHECK
# The specification's targets for the tree (Clock tree), judged on the final database at the
# slow corner by 'make clock-check' (flow/clock_report.tcl). 'About 300 ps' of insertion is read
# as within 15%. No stage reads this file, so a change here reruns no stage.
DS_CLOCK_JUDGED = core_clk
DS_CLOCK_SKEW_MAX = 40
DS_CLOCK_INSERTION = 300
DS_CLOCK_INSERTION_TOLERANCE = 15
DS_MACRO_LEAD_MIN = 50
DS_MACRO_LEAD_MAX = 70
