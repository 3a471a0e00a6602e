source [file join [file dirname [info script]] libraries.tcl]

# DESIGN
# The mode's constraints measure their port budgets from the registers' mean clock arrival, so
# they are read on the extracted block at SS, where the budgets are set.
foreach library [corner_libraries $::env(VIEWS_PLATFORM) SS] {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
write_sdc -digits 4 $::env(VIEWS_SDC)
