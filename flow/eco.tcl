source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DS_ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(DS_FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# PARASITICS
# The extraction comes from a session of its own (flow/eco_extract.tcl). Extracting in this
# session left the router 2,048,221 violations at 20% of its first iteration on the second
# pass's block, against 5,515 for the same edits on parasitics estimated from placement
# (runs/eco-trial.rst).
read_spef $::env(DS_ECO_SPEF)
foreach corner {slow fast} {
  puts [format "eco: routed  %-4s setup WNS %8.1f TNS %10.1f, hold WNS %8.1f TNS %10.1f (ps)" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}

# FILLERS
# Fill from an earlier run would block the moved cells.
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "eco: $fillers fill cells removed"

# CELLS BEFORE THE REPAIR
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

# REPAIR
# Slew and capacitance, then setup on every failing endpoint and hold with a margin, on the
# extracted parasitics; the resizer estimates the nets that it changes.
# Slew and capacitance are repaired to a margin below their limits: on the seventh pass's block
# this extraction found 1 slew miss where sign-off found 6, 1 to 7 ps over at SS and FF
# (runs/eco-trial.rst, runs/seventh-full-pass.rst). The tree's nets are kept out of it, as in
# the global-route repair (flow/grt_repair.tcl).
global_route -start_incremental

# CLOCK BALANCE
# Leaves and macro clock buffers are set on the extracted parasitics before any repair, so that
# setup and hold are repaired on the tree as it will be routed (flow/eco_clock.tcl).
source [file join [file dirname [info script]] eco_clock.tcl]

set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend tree_nets $net
  }
}
repair_design -slew_margin $::env(DS_ECO_SLEW_MARGIN) -cap_margin $::env(DS_ECO_SLEW_MARGIN) -verbose
foreach net $tree_nets {
  $net setDoNotTouch 0
}
if {$::env(DS_ECO_SETUP_ITERATIONS) > 0} {
  repair_timing -setup -setup_margin $::env(DS_ECO_SETUP_MARGIN) -repair_tns 100 \
    -max_iterations $::env(DS_ECO_SETUP_ITERATIONS) -skip_last_gasp -verbose
}
# Hold takes the kit's delay cells (HB1 to HB4), which the flow's list of barred cells holds
# back with every other xp67 cell: at FF with 1 fF of load an RVT HB4xp67 delays an edge by 42
# to 50 ps and a BUFx2 by 16 to 17 ps, nearly twice the delay for its area (sta on the kit's FF
# Liberty), and at the 2% bound the repair on the seventh pass's block ran out of buffers with
# hold TNS at -12.1 ns at FF (runs/eco-trial.rst). The margin is smaller than the tree and
# global-route stages' own, since this extraction reads hold within 6 ps of sign-off, and
# more pessimistic.
set delay_cells [get_lib_cells -quiet {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
if {![llength $delay_cells]} {
  error "eco: the kit's delay cells HB1xp67 to HB4xp67 are not in the libraries"
}
unset_dont_use $delay_cells
if {[catch {repair_timing -hold -hold_margin $::env(DS_ECO_HOLD_MARGIN) \
             -max_buffer_percent $::env(DS_ECO_HOLD_BUFFER_PERCENT) -verbose} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "eco: hold repair stopped at its buffer bound ($message)"
}
set_dont_use $delay_cells
foreach corner {slow fast} {
  puts [format "eco: repaired %-4s setup WNS %8.1f TNS %10.1f, hold WNS %8.1f TNS %10.1f (ps), estimated on changed nets" \
    $corner [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}

# LEGALISATION OF THE CHANGED CELLS
# Every other cell is locked, so that only new and resized cells move.
# New and resized cells keep a site free on each side: on the seventh pass's block a router
# run after an unpadded legalisation stopped 20 minutes in with DRT-1231, a flop's scan
# enable pin left without an access point beside the new cells (runs/eco-trial.rst).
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
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# The check holds every cell to the padding in force, and the unchanged cells abut: the free
# sites are asked of the new cells alone.
set_placement_padding -global -left 0 -right 0
check_placement -verbose
puts "eco: [llength $changed] cells new or resized"

# CHANGED NETS
# A net changed where its pins changed, or where a cell on it moved or was resized. The global
# routes of those nets are made again.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    dict set moved $name 1
  }
}
set changed_nets 0
set changed_names {}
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
    dict set changed_names [$net getName] 1
    incr changed_nets
  }
}
puts "eco: $changed_nets nets changed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# WIRES
# Every signal net loses its wires and is routed again on the global routes. With the wires of
# the other nets kept, the router found no access point for pins near them (DRT-1231): on the
# ninth pass's block two pins in its first iteration, with no new cell within 3 um, and after
# the wires of the 179 nets around them were removed, a third pin in its second iteration
# (runs/ninth-full-pass.rst).
# With DS_ECO_KEEP_CLOCK_WIRES set, the clock nets that did not change keep their wires, so
# that the leaves which the clock balance left alone keep their arrival: routed again, the
# flops of unchanged leaves moved by up to 9.6 ps at SS (runs/clock-eco.rst).
set keep_clock [expr {[info exists ::env(DS_ECO_KEEP_CLOCK_WIRES)] && $::env(DS_ECO_KEEP_CLOCK_WIRES)}]
set destroyed 0
set kept 0
foreach net [$block getNets] {
  if {$keep_clock && [$net getSigType] eq "CLOCK" && ![dict exists $changed_names [$net getName]]} {
    incr kept
    continue
  }
  if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets removed, $kept clock nets kept"

# DETAILED ROUTE
# The V1 blockages of the route stage, made again for the cells as they now stand
# (flow/hooks/via_corners.tcl).
source [file join [file dirname [info script]] hooks via_corners.tcl]
ds_via_corner_blockages
# The flow's own arguments, so that the router sees what it saw in the route stage.
set arguments [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
if {[info exists ::env(DS_ECO_ROUTE_ARGS)]} {
  lappend arguments {*}$::env(DS_ECO_ROUTE_ARGS)
}
detailed_route {*}$arguments
global_connect

write_db $::env(DS_ECO_OUT)
