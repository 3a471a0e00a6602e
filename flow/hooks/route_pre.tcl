# BEFORE DETAILED ROUTING
# V1 blockages beside the cells' own V1s (via_corners.tcl).
source [file join [file dirname [info script]] via_corners.tcl]
ds_via_corner_blockages
