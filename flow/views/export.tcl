read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
if {[$block getName] ne "dirslice"} {
  error "views: $::env(VIEWS_ODB) holds [$block getName], not dirslice"
}

# NETLIST
# Taps, fill and decap have no signal pin and are left out of the timing netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)

# PARASITICS
# The kit has one set of extraction rules, so this one extraction serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $::env(VIEWS_SPEF)
