# CELL PADDING
# The router's violations in the second pass sat among many-pin cells: the miss buffer's
# compare logic in the west strip and the fill unit's ECC trees in the south band
# (runs/second-full-pass.rst). Global padding in the third pass cleared most of them but cost
# 90 ps of placed slack on every path. Only XOR2 and XNOR2, the four-input AND, OR, NAND and NOR
# cells and the AND-OR cells with five or more inputs get a site on each side now.
set ds_padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(XOR2|XNOR2|AND4|AND5|OR4|OR5|NAND4|NOR4|AO33|OA33|AO222|OA222|AO221|OA221|AOI221|OAI221|AO32|OA32|AOI33|OAI33|AOI222|OAI222)x} [$master getName]]} {
      lappend ds_padded [$master getName]
    }
  }
}
if {![llength $ds_padded]} {
  error "padding: no master matched"
}
set_placement_padding -masters $ds_padded -left 1 -right 1
puts "padding: [llength $ds_padded] masters padded by one site on each side"
