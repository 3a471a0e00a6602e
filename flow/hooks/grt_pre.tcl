# BEFORE GLOBAL ROUTING
# The many-pin masters keep their padding in the legalisation below (flow/hooks/padding.tcl).
# The wire-dense squares are spread by diffusion (flow/hooks/pin_spread.tcl) and the moved cells
# legalised, so that global routing sees the cells where the router will find them.
source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] pin_spread.tcl]
ds_pin_spread
detailed_placement
check_placement
