source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

# The layer adjustments come with the database from the floorplan step.
global_route -allow_congestion -congestion_iterations 2 -congestion_report_file $::env(DS_CONGESTION_RPT)
