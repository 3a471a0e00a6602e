# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree runs on M5 and above, where M5 has
# 19, so the stock value would size the tree for wires three times as slow.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The SRAMs' clock pins are taken off the clock net here. The core clock's tree gives each
# macro a buffer of its own and joins it a level above the flops' leaves (clock_tree.tcl), and
# delay cells ahead of the buffer set the lead over the flops (macro_chains.tcl).
set ::ds_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input" || ![get_property $pin is_clock]} {
      continue
    }
    lappend ::ds_macro_clocks [list $iterm [$net getName]]
  }
}
if {![llength $::ds_macro_clocks]} {
  error "cts_pre: no macro clock pin found"
}
foreach entry $::ds_macro_clocks {
  [lindex $entry 0] disconnect
}
puts "cts_pre: [llength $::ds_macro_clocks] macro clock pins taken off the tree"

# CELL PADDING
source [file join [file dirname [info script]] padding.tcl]

# CLOCK GATE COPIES
source [file join [file dirname [info script]] clone_gates.tcl]

# CORE CLOCK TREE
source [file join [file dirname [info script]] clock_tree.tcl]
