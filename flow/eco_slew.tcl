# SLEW REPAIR ON THE ROUTED BLOCK
# The ECO stages repair slew before their router runs every net again, on the extraction of
# the block before it, so a net that the router then lays longer is not seen again. On the
# eleventh pass's block sign-off's electrical check found 12 clock gates' SE pins over the
# 320 ps limit at FF (up to 331 ps), all on test-enable nets of 52 write-queue gates driven by
# one BUFx16f, which the flow's extraction read at up to 306 ps (runs/eleventh-full-pass.rst).
# Here the routed block's own extraction is read, slew and capacitance are repaired to
# DS_ECO_SLEW_FIX_MARGIN below their limits with the tree's nets left alone, the new and
# resized cells are legalised with every other cell locked, and only the nets that changed are
# routed again. Where the router finds a pin without an access point (DRT-1231), which partial
# routes have met before (flow/eco.tcl), every signal net but the clock nets is routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DS_ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(DS_FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
read_spef $::env(DS_ECO_SPEF)

set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "eco_slew: $fillers fill cells removed"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set nets_before [$net getName] [lsort $pins]
}

global_route -start_incremental
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend tree_nets $net
  }
}
repair_design -slew_margin $::env(DS_ECO_SLEW_FIX_MARGIN) -cap_margin $::env(DS_ECO_SLEW_FIX_MARGIN) -verbose
foreach net $tree_nets {
  $net setDoNotTouch 0
}

# LEGALISATION, as in flow/eco.tcl: only new and resized cells move, each with a free site on
# either side.
source [file join [file dirname [info script]] hooks padding.tcl]
set_placement_padding -global -left 1 -right 1
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $changed]} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -global -left 0 -right 0
check_placement -verbose
puts "eco_slew: [llength $changed] cells new or resized"

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    dict set moved $name 1
  }
}
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  set touched 0
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    lappend pins "$inst_name/[[$iterm getMTerm] getName]"
    if {[dict exists $moved $inst_name]} {
      set touched 1
    }
  }
  if {$touched || ![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne [lsort $pins]} {
    lappend changed_nets $net
  }
}
puts "eco_slew: [llength $changed_nets] nets changed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_slew.rpt

if {[llength $changed_nets]} {
  foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  source [file join [file dirname [info script]] hooks via_corners.tcl]
  ds_via_corner_blockages
  set arguments [list -output_drc $::env(REPORTS_DIR)/5_eco_slew_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
  if {[catch {detailed_route {*}$arguments} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    puts "eco_slew: the router stopped on a pin without an access point ($message); every signal net but the clock nets is routed again"
    set destroyed 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "eco_slew: wires of $destroyed nets removed"
    detailed_route {*}$arguments
  }
  global_connect
}
write_db $::env(DS_ECO_OUT)
