# LEAF BALANCE
# The tree builder leaves the arrivals of its leaf nets spread over about 70 ps at SS, while the
# flops of one leaf net lie within a picosecond of each other (runs/clock-tree-study.rst). A
# leaf whose flops arrive early against the clock's target gets a chain of delay cells ahead
# of its driver's clock input. The target is a high quantile of the leaf arrivals, so that
# only a few late leaves are left above it. Two more passes correct the chains with the delay
# that a cell was measured to add. The tree stage balances on the placement estimate, and the
# global-route stage again on the routes (::ds_leaf_estimate), where the chains built before
# are found by their names and corrected.
set ::ds_leaf_cell BUFx2_ASAP7_75t_L
set ::ds_leaf_step 14.0                   ;# ps through a delay cell at SS, as first predicted
set ::ds_leaf_step_fast 8.0               ;# the same at FF
set ::ds_leaf_quantile $::env(DS_LEAF_QUANTILE)
set ::ds_leaf_most 8                      ;# delay cells ahead of one leaf at most
if {![info exists ::ds_leaf_estimate]} {
  set ::ds_leaf_estimate placement
}

source [file join [file dirname [info script]] clock_cells.tcl]

proc ds_leaf_arrival {pin} {
  return [ds_clock_both $pin]
}

# Leaf drivers with their clock and mean flop arrival at SS and at FF.
proc ds_leaf_means {} {
  estimate_parasitics -$::ds_leaf_estimate
  sta::worst_slack_cmd max
  set sums {}
  foreach pin [sta::all_registers -clock_pins] {
    set found [ds_leaf_arrival $pin]
    if {![llength $found]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
      continue
    }
    # Macro clock pins keep the lead that macro_chains.tcl gave them. Counted as leaves, their
    # buffers took five delay cells each in the seventh pass's global-route stage, which turned
    # the lead of 52 to 71 ps after the tree into -26 to 2 ps on the routed block
    # (runs/seventh-full-pass.rst).
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set driver "NULL"
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
      continue
    }
    lassign $found clock slow fast
    set key [$driver getName]
    if {[dict exists $sums $key]} {
      lassign [dict get $sums $key] inst clock_name total_slow total_fast count
      dict set sums $key [list $inst $clock_name [expr {$total_slow + $slow}] [expr {$total_fast + $fast}] \
        [expr {$count + 1}]]
    } else {
      dict set sums $key [list $driver $clock $slow $fast 1]
    }
  }
  return [dict map {key entry} $sums {
    lassign $entry inst clock total_slow total_fast count
    list $inst $clock [expr {$total_slow / $count}] [expr {$total_fast / $count}] $count
  }]
}

proc ds_leaf_input {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    if {$name eq "A" || $name eq "CLK"} {
      return $iterm
    }
  }
  return "NULL"
}

# New cells are placed over their leaf. Once routes exist they are legalised and routed before
# the next measurement.
proc ds_leaf_settle {} {
  global_connect
  if {$::ds_leaf_estimate eq "global_routing"} {
    detailed_placement
    global_route -end_incremental
    global_route -start_incremental
  }
}

# CHAINS ALREADY BUILT
set ::ds_leaf_chains {}
set counts {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)_leaf_delay_(\d+)$} [$inst getName] -> leaf index]} {
    dict lappend found_chains $leaf [list $index $inst]
  }
}
if {[info exists found_chains]} {
  dict for {leaf cells} $found_chains {
    set cells [lsort -integer -index 0 $cells]
    set first [lindex $cells 0 1]
    set source [[ds_leaf_input $first] getNet]
    dict set ::ds_leaf_chains $leaf [list $source [lmap cell $cells {lindex $cell 1}]]
    dict set counts $leaf [llength $cells]
  }
  puts "balance_leaves: [dict size $counts] chains found"
}

# A chain is built anew on each correction, between the leaf's clock net and its input.
proc ds_leaf_chain {inst count} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set input [ds_leaf_input $inst]
  if {[dict exists $::ds_leaf_chains $name]} {
    lassign [dict get $::ds_leaf_chains $name] source cells
    foreach cell $cells {
      set nets {}
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $cell
      foreach net $nets {
        odb::dbNet_destroy $net
      }
    }
  } else {
    set source [$input getNet]
  }
  $input disconnect
  set master [[ord::get_db] findMaster $::ds_leaf_cell]
  set box [$inst getBBox]
  set driver [ds_delay_chain $name _leaf_delay_ 0 $count $master [$box xMin] [$box yMin] $source]
  set cells {}
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [$block findInst ${name}_leaf_delay_$index]
  }
  $input connect $driver
  dict set ::ds_leaf_chains $name [list $source $cells]
}

# Targets by clock and corner: index 2 of a leaf's entry is SS, index 3 is FF.
proc ds_leaf_targets {means} {
  set targets {}
  foreach index {2 3} {
    set by_clock {}
    dict for {key entry} $means {
      dict lappend by_clock [lindex $entry 1] [lindex $entry $index]
    }
    dict for {clock values} $by_clock {
      set sorted [lsort -real $values]
      dict set targets $clock $index [lindex $sorted [expr {min([llength $sorted] - 1, int([llength $sorted] * $::ds_leaf_quantile))}]]
    }
  }
  return $targets
}

# Cells a leaf needs, in delay cells: the mean of what each corner asks for, so that a leaf
# whose lateness comes from wire (the same at both corners) is not moved to suit SS alone.
proc ds_leaf_need {targets entry} {
  lassign $entry inst clock slow fast
  set need_slow [expr {([dict get $targets $clock 2] - $slow) / $::ds_leaf_step}]
  set need_fast [expr {([dict get $targets $clock 3] - $fast) / $::ds_leaf_step_fast}]
  return [expr {0.5 * ($need_slow + $need_fast)}]
}

proc ds_leaf_report {label means} {
  foreach index {2 3} corner {SS FF} {
    set by_clock {}
    dict for {key entry} $means {
      dict lappend by_clock [lindex $entry 1] [lindex $entry $index]
    }
    dict for {clock values} $by_clock {
      puts [format "balance_leaves: %-12s %-8s %5d leaves, mean arrival %6.1f to %6.1f ps at %s (%s)" \
        $label $clock [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        $corner $::ds_leaf_estimate]
    }
  }
}

# PASSES
# The first pass uses the predicted step, and later ones the step measured over the leaves
# whose chains changed in the pass before.
set means [ds_leaf_means]
if {![dict size $means]} {
  error "balance_leaves: no leaf net found"
}
ds_leaf_report "before" $means
set targets [ds_leaf_targets $means]
set changed {}
for {set pass 0} {$pass < 3} {incr pass} {
  if {[dict size $changed]} {
    set shift_slow 0.0
    set shift_fast 0.0
    set cells 0
    dict for {key entry} $changed {
      lassign $entry old_slow old_fast old_count
      if {[dict exists $means $key]} {
        set shift_slow [expr {$shift_slow + [lindex [dict get $means $key] 2] - $old_slow}]
        set shift_fast [expr {$shift_fast + [lindex [dict get $means $key] 3] - $old_fast}]
        incr cells [expr {[dict get $counts $key] - $old_count}]
      }
    }
    if {$cells > 0 && $shift_slow > 0 && $shift_fast > 0} {
      set ::ds_leaf_step [expr {max(5.0, $shift_slow / $cells)}]
      set ::ds_leaf_step_fast [expr {max(3.0, $shift_fast / $cells)}]
    }
  }
  set changed {}
  dict for {key entry} $means {
    lassign $entry inst clock slow fast
    set current [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
    set count [expr {max(0, min($::ds_leaf_most, $current + round([ds_leaf_need $targets $entry])))}]
    if {$count != $current} {
      dict set changed $key [list $slow $fast $current]
      ds_leaf_chain $inst $count
      dict set counts $key $count
    }
  }
  puts [format "balance_leaves: pass %d, %.1f and %.1f ps a cell at SS and FF, %d leaves changed, %d cells in chains" \
    $pass $::ds_leaf_step $::ds_leaf_step_fast [dict size $changed] [tcl::mathop::+ 0 {*}[dict values $counts]]]
  if {![dict size $changed]} {
    break
  }
  ds_leaf_settle
  set means [ds_leaf_means]
}

# DELAY AHEAD OF THE GATES
# A chain below a clock gate makes the gate's clock early against its own registers, and the
# gate's enable loses that time: in the sixth pass the worst setup paths at global route ended
# on gate enables whose clock pins lay 228 ps ahead of the registers' mean (runs/sixth-full-
# pass.rst). Where every leaf below a gate, through buffers only, has a chain, the cells that
# all of them share move ahead of the gate's clock input, as a chain of the gate's own. The
# registers keep their arrival, to within the step of a cell, and the enable gains it.
proc ds_gate_above {leaf} {
  # The gate above a leaf driver, through its chain and plain buffers, or NULL.
  set name [$leaf getName]
  if {[dict exists $::ds_leaf_chains $name]} {
    set net [lindex [dict get $::ds_leaf_chains $name] 0]
  } else {
    set net [[ds_leaf_input $leaf] getNet]
  }
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master] || [string match *_leaf_delay_* [$driver getName]]} {
      return "NULL"
    }
    set net [[ds_leaf_input $driver] getNet]
  }
  return "NULL"
}

proc ds_gate_leaves {gate leaves} {
  # 1 when every sink below the gate's output, through plain buffers, is a leaf driver of the
  # list or the head of a leaf's chain.
  set heads {}
  foreach leaf $leaves {
    set name [$leaf getName]
    if {[dict exists $::ds_leaf_chains $name]} {
      set cells [lindex [dict get $::ds_leaf_chains $name] 1]
      if {[llength $cells]} {
        dict set heads [[lindex $cells 0] getName] 1
        continue
      }
    }
    dict set heads $name 1
  }
  set nets {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set seen 0
  set depth 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $heads [$inst getName]]} {
        incr seen
        continue
      }
      if {![string match BUF* [[$inst getMaster] getName]] || [incr depth] > 64} {
        return 0
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return [expr {$seen == [dict size $heads]}]
}

if {![info exists ::env(DS_GATE_HOIST)] || $::env(DS_GATE_HOIST)} {
  set by_gate {}
  dict for {key entry} $means {
    set gate [ds_gate_above [lindex $entry 0]]
    if {$gate ne "NULL"} {
      dict lappend by_gate [$gate getName] [lindex $entry 0]
    }
  }
  set hoisted 0
  set gates 0
  dict for {gate_name leaves} $by_gate {
    set gate [$block findInst $gate_name]
    set shared [tcl::mathfunc::min {*}[lmap leaf $leaves {
      set name [$leaf getName]
      expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}
    }]]
    set own [expr {[dict exists $counts $gate_name] ? [dict get $counts $gate_name] : 0}]
    set shared [expr {min($shared, $::ds_leaf_most - $own)}]
    if {$shared < 1 || ![ds_gate_leaves $gate $leaves]} {
      continue
    }
    foreach leaf $leaves {
      set name [$leaf getName]
      ds_leaf_chain $leaf [expr {[dict get $counts $name] - $shared}]
      dict set counts $name [expr {[dict get $counts $name] - $shared}]
    }
    ds_leaf_chain $gate [expr {$own + $shared}]
    dict set counts $gate_name [expr {$own + $shared}]
    incr hoisted $shared
    incr gates
  }
  puts "balance_leaves: [dict size $by_gate] gates above leaves, $gates took $hoisted delay cells\
    ahead of their clock input"
  ds_leaf_settle
  set means [ds_leaf_means]
}

# TRIM
# What is left is mostly the step of one delay cell. A buffer leaf still more than 6 ps off the
# target takes its driver one size smaller (early) or larger (late), and keeps the new size
# only where the miss shrank.
set ladder {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set swapped {}
dict for {key entry} $means {
  lassign $entry inst clock slow fast
  set miss [expr {-[ds_leaf_need $targets $entry] * $::ds_leaf_step}]
  if {abs($miss) <= 6} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF[^_]+)(_.*)$} $master -> size suffix]} {
    continue
  }
  set index [lsearch -exact $ladder $size]
  if {$index < 0} {
    continue
  }
  incr index [expr {$miss < 0 ? -1 : 1}]
  if {$index < 0 || $index >= [llength $ladder]} {
    continue
  }
  set new [[ord::get_db] findMaster [lindex $ladder $index]$suffix]
  if {$new eq "NULL"} {
    continue
  }
  dict set swapped $key [list [$inst getMaster] $miss]
  $inst swapMaster $new
}
ds_leaf_settle
set means [ds_leaf_means]
set kept 0
dict for {key entry} $swapped {
  lassign $entry old miss
  set inst [lindex [dict get $means $key] 0]
  if {abs([ds_leaf_need $targets [dict get $means $key]] * $::ds_leaf_step) >= abs($miss)} {
    $inst swapMaster $old
  } else {
    incr kept
  }
}
puts "balance_leaves: [dict size $swapped] leaf drivers resized, $kept kept"
ds_leaf_settle
ds_leaf_report "after" [ds_leaf_means]
