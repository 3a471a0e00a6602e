# LEGALISED GLOBAL PLACEMENT
# CI stops at global placement, so sign-off's placement check and the outline goal read this
# copy, legalised as placed and not repaired.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
detailed_placement
check_placement -verbose
write_db $::env(DS_LEGAL_ODB)
