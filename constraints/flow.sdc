# Times in ps and capacitances in fF, the units of the ASAP7 Liberty.

# The flow builds and repairs against the functional mode with scan_en left free, so that the
# shift paths from each flop's QN to the next flop's SI get hold repair too. Sign-off holds
# scan_en by case analysis in each mode (func.sdc, shift.sdc).
source [file join [file dirname [info script]] func.sdc]

# SCAN ENABLE
unset_case_analysis [get_ports scan_en]
# The enable itself is static in both modes, so its own paths to SE and to the clock gates'
# test enables are not timed here.
set_false_path -from [get_ports scan_en]
