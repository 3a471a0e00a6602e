# SUPPLY PINS
# Cells that repair added after the grid was built have no supply connection until the
# stored rules are applied again.
global_connect

# ROUTING BLOCKAGES
# The V1 blockages that the router kept to (via_corners.tcl) are not part of the block.
source [file join [file dirname [info script]] via_corners.tcl]
puts "final_pre: [ds_via_corner_clear] V1 blockages removed"

# NAMES
# The macro clock hook named some delay cells after nets that already exist, which a
# Verilog reader refuses, so those nets are renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {![$net rename ${name}_net]} {
      error "final_pre: net $name cannot be renamed"
    }
    incr renamed
  }
}
puts "final_pre: $renamed nets renamed apart from cells of the same name"

# CELLS
source [file join [file dirname [info script]] unit_table.tcl]
ds_unit_table $::env(REPORTS_DIR)/final_cells_by_unit.txt "Final netlist, taps, fill and decap apart"
