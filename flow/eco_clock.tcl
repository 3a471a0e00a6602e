# CLOCK BALANCE ON THE ROUTED BLOCK
# The leaf balance of the tree and global-route stages works on estimated parasitics, gives a
# leaf the mean of the delay cells that SS and FF ask for, aims at the 97th percentile of the
# leaf arrivals and never shortens a gate's chain. On release 1.0's routed block, with
# sign-off's extraction, the flops spread over 56 ps at SS and 30 ps at FF. The early leaves at
# SS are those with the most wire and the fewest cells (14 against 18 to 20 from the root),
# since wire delay is nearly the same at both corners and cell delay is not; the late ones
# carry up to seven delay cells in their own or their gate's chain (runs/clock-eco.rst).
#
# Here every leaf net's flops are measured on the extracted parasitics, and each leaf takes
# delay cells onto its chain or gives cells back from it, or from its gate's chain, by whole
# cells. The number of cells for each leaf minimises its squared distance from a target at SS
# plus a weight times its squared distance from the mean at FF. The target and the weight are
# chosen from a small grid by the predicted spread of the flops: the least spread at SS whose
# spread at FF grows by at most DS_ECO_CLOCK_FAST_GROWTH over the spread before. The macro
# clock buffers' chains are then set so that the macro pins lead the predicted flop mean by
# DS_MACRO_LEAD at SS. Sourced by flow/eco.tcl after the cells before the repair are listed,
# inside global_route -start_incremental, so that the new cells are legalised and every
# changed net is routed again.
set ::ec_cell BUFx2_ASAP7_75t_L
set ::ec_most 8                           ;# delay cells in one chain at most
set ::ec_lead $::env(DS_MACRO_LEAD)
set ::ec_lead_tolerance 8                 ;# ps of lead error left alone
set ::ec_fast_growth $::env(DS_ECO_CLOCK_FAST_GROWTH)
set ::ec_block [ord::get_db_block]
# The last delay cell's two other forms, each a fraction of a step: one size larger (earlier)
# and the same size in RVT (later).
set ::ec_fine_cells [dict create up BUFx4f_ASAP7_75t_L down BUFx2_ASAP7_75t_R]
set ::ec_up_plan {}

source [file join [file dirname [info script]] hooks clock_cells.tcl]

proc ec_arrival {pin} {
  # Late rising arrival at a pin, in ps, as {clock slow fast}, or {} where a corner is missing.
  return [ds_clock_both $pin]
}

proc ec_sta_pin {iterm} {
  set pin [get_pins -quiet [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  if {[llength $pin] != 1} {
    error "eco_clock: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

proc ec_clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return "NULL"
}

proc ec_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc ec_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# The delay that a chain of COUNT cells adds ahead of an owner of MASTER, at CORNER (0 slow,
# 1 fast), on the model measured below.
proc ec_chain_delay {master count corner} {
  if {$count <= 0} {
    return 0.0
  }
  set last [expr {[dict exists $::ec_last $master] ? [dict get $::ec_last $master] : $::ec_last_default}]
  set inner [lindex [list $::ec_inner_slow $::ec_inner_fast] $corner]
  return [expr {[lindex $last $corner] + ($count - 1) * $inner}]
}

# A leaf's move at CORNER when CELLS cells are added (negative: taken away) ahead of it: its own
# chain first, and cells taken beyond its own removable ones come from its gate's chain, whose
# cells each drive a delay cell or tree buffer.
proc ec_shift {row cells corner} {
  if {$cells == 0 && [dict exists $::ec_up_plan [dict get $row name]]} {
    return [lindex [dict get $row [dict get $::ec_up_plan [dict get $row name]]] $corner]
  }
  set own [dict get $row own]
  set mine [expr {max($cells, -[dict get $row removable])}]
  set shared [expr {$cells - $mine}]
  set inner [lindex [list $::ec_inner_slow $::ec_inner_fast] $corner]
  set master [dict get $row master]
  return [expr {[ec_chain_delay $master [expr {$own + $mine}] $corner] - [ec_chain_delay $master $own $corner] \
    + $shared * $inner}]
}

proc ec_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# A chain of delay cells ahead of an owner's clock input, named OWNER<infix>I from the source
# side. Returns the cells and how many of them, from the owner's end, may be removed: a cell
# may go only where its output net feeds nothing but the next cell or the owner.
proc ec_chain {owner infix} {
  set name [$owner getName]
  set cells {}
  for {set index 0} {[set cell [$::ec_block findInst ${name}${infix}$index]] ne "NULL"} {incr index} {
    lappend cells $cell
  }
  set removable 0
  for {set index [expr {[llength $cells] - 1}]} {$index >= 0} {incr index -1} {
    set net [ec_output_net [lindex $cells $index]]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      break
    }
    incr removable
  }
  return [list $cells $removable]
}

# Count more (positive) or fewer (negative) cells at the owner's end of its chain.
proc ec_change_chain {owner infix change} {
  lassign [ec_chain $owner $infix] cells removable
  set input [ec_clock_input $owner]
  if {$input eq "NULL"} {
    error "eco_clock: [$owner getName] has no clock input"
  }
  set name [$owner getName]
  if {$change < 0} {
    if {-$change > $removable} {
      error "eco_clock: $name has $removable removable cells, $change asked"
    }
    set keep [expr {[llength $cells] + $change}]
    if {$keep == 0} {
      set source [[ec_clock_input [lindex $cells 0]] getNet]
    } else {
      set source [ec_output_net [lindex $cells [expr {$keep - 1}]]]
    }
    $input disconnect
    foreach cell [lrange $cells $keep end] {
      set net [ec_output_net $cell]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
    }
    $input connect $source
    return
  }
  set driver [$input getNet]
  $input disconnect
  set master [[ord::get_db] findMaster $::ec_cell]
  set box [$owner getBBox]
  $input connect [ds_delay_chain $name $infix [llength $cells] $change $master [$box xMin] [$box yMin] $driver]
}

# The work runs in a procedure's scope of its own: flow/eco.tcl sources this file at global
# level and keeps variables of its own there (its list of cells before the repair among them).
apply {{} {
  # MEASUREMENT
  # Registers by the cell that drives their clock pin (the leaf), macro pins apart.
  sta::worst_slack_cmd max
  set leaves {}
  set leaf_pins {}
  set registers {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set found [ec_arrival $pin]
    if {![llength $found]} {
      continue
    }
    set leaf [ec_driver [$iterm getNet]]
    if {$leaf eq "NULL"} {
      continue
    }
    lassign $found clock slow fast
    dict lappend leaves [$leaf getName] [list $clock $slow $fast]
    dict lappend leaf_pins [$leaf getName] $pin
    dict set registers [[$iterm getInst] getName] 1
  }
  if {![dict size $leaves]} {
    error "eco_clock: no register with a propagated clock at both corners"
  }

  # The step of one delay cell at each corner, measured over the chains as built: the arrival at
  # the owner's clock input less that at the chain's first cell, over the chain's length. The
  # macro clock buffers' chains are set by this step.
  set step_slow {}
  set step_fast {}
  # A leaf's chain is modelled apart. A cell that drives the next delay cell (0.5 fF) adds the
  # inner step. The last cell drives the owner's clock input, 5.7 fF on a DC clock gate against
  # 2.3 fF on a leaf buffer, and the owner's own delay grows with the slew that the cell gives
  # it, so the last cell's share is measured for each master of owner: the arrival at the
  # owner's output less that at the last cell's input, over the chained owners of that master,
  # less the owner's own delay (output less clock input) over those of that master without a
  # chain. With the mean step alone (24.9 ps at SS) the balance of the first pass with this tree
  # predicted the flops within 29.9 ps and the routed block had them within 66.4 ps: a first
  # cell ahead of a DC gate moved its leaf by 47 to 58 ps, and a last one taken away by 24 to
  # 41 ps (runs/core-clock-tree.rst).
  set inner_slow {}
  set inner_fast {}
  set tails {}
  set directs {}
  foreach owner_name [dict keys $leaves] {
    set owner [$::ec_block findInst $owner_name]
    lassign [ec_chain $owner _leaf_delay_] cells removable
    set input [ec_clock_input $owner]
    set output [ec_output_iterm $owner]
    if {$input eq "NULL" || $output eq "NULL"} {
      continue
    }
    set master [[$owner getMaster] getName]
    set out [ec_arrival [ec_sta_pin $output]]
    set tail [ec_arrival [ec_sta_pin $input]]
    if {![llength $cells]} {
      if {[llength $out] && [llength $tail]} {
        dict lappend directs $master [list [expr {[lindex $out 1] - [lindex $tail 1]}] \
          [expr {[lindex $out 2] - [lindex $tail 2]}]]
      }
      continue
    }
    set head [ec_arrival [ec_sta_pin [ec_clock_input [lindex $cells 0]]]]
    set last [ec_arrival [ec_sta_pin [ec_clock_input [lindex $cells end]]]]
    if {[llength $head] && [llength $tail]} {
      lappend step_slow [expr {([lindex $tail 1] - [lindex $head 1]) / [llength $cells]}]
      lappend step_fast [expr {([lindex $tail 2] - [lindex $head 2]) / [llength $cells]}]
    }
    if {[llength $cells] >= 2 && [llength $head] && [llength $last]} {
      lappend inner_slow [expr {([lindex $last 1] - [lindex $head 1]) / ([llength $cells] - 1)}]
      lappend inner_fast [expr {([lindex $last 2] - [lindex $head 2]) / ([llength $cells] - 1)}]
    }
    if {[llength $out] && [llength $last]} {
      dict lappend tails $master [list [expr {[lindex $out 1] - [lindex $last 1]}] \
        [expr {[lindex $out 2] - [lindex $last 2]}]]
    }
  }
  if {[llength $step_slow] < 10} {
    error "eco_clock: [llength $step_slow] chains to measure the step of a delay cell on"
  }
  if {[llength $inner_slow] < 10} {
    error "eco_clock: [llength $inner_slow] chains of two cells or more to measure the inner step on"
  }
  set ::ec_step_slow [expr {[tcl::mathop::+ {*}$step_slow] / [llength $step_slow]}]
  set ::ec_step_fast [expr {[tcl::mathop::+ {*}$step_fast] / [llength $step_fast]}]
  set ::ec_inner_slow [expr {[tcl::mathop::+ {*}$inner_slow] / [llength $inner_slow]}]
  set ::ec_inner_fast [expr {[tcl::mathop::+ {*}$inner_fast] / [llength $inner_fast]}]
  puts [format "eco_clock: a delay cell adds %.1f ps at SS and %.1f ps at FF (mean of %d chains)" \
    $::ec_step_slow $::ec_step_fast [llength $step_slow]]
  puts [format "eco_clock: a delay cell ahead of another adds %.1f ps at SS and %.1f ps at FF (%d chains)" \
    $::ec_inner_slow $::ec_inner_fast [llength $inner_slow]]
  # The owner's own delay with the clock that the tree gives it is read from the owners of its
  # master without a chain. Where there are fewer than 3 of them, it is read from the chained
  # owners with their last cell made BUFx12f for the measurement, all at once, which gives the
  # owner a clock about as sharp as a tree buffer's; the cells are put back.
  set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  if {$strong eq "NULL"} {
    error "eco_clock: no master BUFx12f_ASAP7_75t_L"
  }
  set trial {}
  foreach owner_name [dict keys $leaves] {
    set owner [$::ec_block findInst $owner_name]
    set master [[$owner getMaster] getName]
    if {[dict exists $directs $master] && [llength [dict get $directs $master]] >= 3} {
      continue
    }
    lassign [ec_chain $owner _leaf_delay_] cells removable
    if {[llength $cells] && [[[lindex $cells end] getMaster] getName] eq $::ec_cell
        && [ec_clock_input $owner] ne "NULL" && [ec_output_iterm $owner] ne "NULL"} {
      lappend trial $owner [lindex $cells end]
      [lindex $cells end] swapMaster $strong
    }
  }
  set sharp {}
  if {[llength $trial]} {
    sta::worst_slack_cmd max
    foreach {owner last} $trial {
      set out [ec_arrival [ec_sta_pin [ec_output_iterm $owner]]]
      set in [ec_arrival [ec_sta_pin [ec_clock_input $owner]]]
      if {[llength $out] && [llength $in]} {
        dict lappend sharp [[$owner getMaster] getName] [list [expr {[lindex $out 1] - [lindex $in 1]}] \
          [expr {[lindex $out 2] - [lindex $in 2]}]]
      }
      $last swapMaster [[ord::get_db] findMaster $::ec_cell]
    }
    sta::worst_slack_cmd max
  }
  # The last cell's share for each master: its chained owners' arrival at the output less that at
  # the last cell's input, less the owner's own delay; a master without 3 of each takes the mean
  # step of a delay cell.
  proc ec_share {with without} {
    set share {}
    foreach index {0 1} {
      set a [expr {[tcl::mathop::+ {*}[lmap pair $with {lindex $pair $index}]] / [llength $with]}]
      set b [expr {[tcl::mathop::+ {*}[lmap pair $without {lindex $pair $index}]] / [llength $without]}]
      lappend share [expr {$a - $b}]
    }
    return $share
  }
  set ::ec_last {}
  foreach master [lsort -unique [concat [dict keys $tails] [dict keys $directs]]] {
    set with [expr {[dict exists $tails $master] ? [dict get $tails $master] : {}}]
    set without [expr {[dict exists $directs $master] ? [dict get $directs $master] : {}}]
    set sharp_without [expr {[dict exists $sharp $master] ? [dict get $sharp $master] : {}}]
    if {[llength $with] >= 3 && [llength $without] >= 3} {
      dict set ::ec_last $master [ec_share $with $without]
      set source "[llength $with] owners with a chain, [llength $without] without"
    } elseif {[llength $with] >= 3 && [llength $sharp_without] >= 3} {
      dict set ::ec_last $master [ec_share $with $sharp_without]
      set source "[llength $with] owners with a chain, [llength $without] without, [llength $sharp_without] with a BUFx12f last"
    } else {
      dict set ::ec_last $master [list $::ec_step_slow $::ec_step_fast]
      set source "the mean step: [llength $with] owners with a chain, [llength $without] without"
    }
    puts [format "eco_clock: the last cell ahead of %s adds %.1f ps at SS and %.1f ps at FF (%s)" \
      $master {*}[dict get $::ec_last $master] $source]
  }
  set ::ec_last_default [list $::ec_step_slow $::ec_step_fast]

  # The gate above a leaf: the first clock gate met going up from the leaf's chain through plain
  # tree buffers, or NULL.
  proc ec_gate_above {leaf} {
    lassign [ec_chain $leaf _leaf_delay_] cells removable
    set start [expr {[llength $cells] ? [lindex $cells 0] : $leaf}]
    set net [[ec_clock_input $start] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver [ec_driver $net]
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
      set input [ec_clock_input $driver]
      if {$input eq "NULL"} {
        return "NULL"
      }
      set net [$input getNet]
    }
    return "NULL"
  }

  # 1 when everything below a gate, through plain buffers, is a leaf of the set or its chain, or
  # a dummy load of the tree (a cell whose output is free).
  proc ec_gate_closed {gate leaf_names} {
    set heads {}
    foreach name $leaf_names {
      set leaf [$::ec_block findInst $name]
      lassign [ec_chain $leaf _leaf_delay_] cells removable
      dict set heads [[expr {[llength $cells] ? [lindex $cells 0] : $leaf}] getName] 1
    }
    set nets [list [ec_output_net $gate]]
    set visited 0
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $heads [$inst getName]]} {
          continue
        }
        set out [ec_output_net $inst]
        if {$out eq "NULL"} {
          continue
        }
        if {![string match BUF* [[$inst getMaster] getName]] || [incr visited] > 256} {
          return 0
        }
        lappend nets $out
      }
    }
    return 1
  }

  # A leaf whose net also feeds more of the tree (a gate or buffer that drives registers of its
  # own) keeps its chain, since a change there would move the leaves below it too.
  proc ec_leaf_frozen {leaf registers} {
    foreach iterm [[ec_output_net $leaf] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![dict exists $registers [$inst getName]] && [ec_output_net $inst] ne "NULL"} {
        return 1
      }
    }
    return 0
  }

  # LEAVES
  # For each leaf: clock, flop count, mean, least and latest arrival at SS and FF, its own chain's
  # length and removable cells, and its gate.
  set table {}
  set frozen 0
  set gates {}
  dict for {name entries} $leaves {
    set clock [lindex $entries 0 0]
    set slows [lmap entry $entries {lindex $entry 1}]
    set fasts [lmap entry $entries {lindex $entry 2}]
    set leaf [$::ec_block findInst $name]
    lassign [ec_chain $leaf _leaf_delay_] cells removable
    set own [llength $cells]
    if {[ec_leaf_frozen $leaf $registers]} {
      set own $::ec_most
      set removable 0
      incr frozen
    }
    set gate [ec_gate_above $leaf]
    set gate_name [expr {$gate eq "NULL" ? "" : [$gate getName]}]
    if {$gate_name ne ""} {
      dict lappend gates $gate_name $name
    }
    dict set table $name [dict create clock $clock count [llength $entries] \
      slow [expr {[tcl::mathop::+ {*}$slows] / [llength $slows]}] \
      fast [expr {[tcl::mathop::+ {*}$fasts] / [llength $fasts]}] \
      slow_min [tcl::mathfunc::min {*}$slows] slow_max [tcl::mathfunc::max {*}$slows] \
      fast_min [tcl::mathfunc::min {*}$fasts] fast_max [tcl::mathfunc::max {*}$fasts] \
      own $own removable $removable gate $gate_name master [[$leaf getMaster] getName] name $name]
  }
  puts "eco_clock: [dict size $table] leaves, $frozen of them with more of the tree below, whose chains stay"

  # A gate's chain may give cells back when everything below it is a measured leaf.
  set gate_chains {}
  dict for {gate_name names} $gates {
    set gate [$::ec_block findInst $gate_name]
    lassign [ec_chain $gate _leaf_delay_] cells removable
    set free [expr {[ec_gate_closed $gate $names] ? $removable : 0}]
    dict set gate_chains $gate_name [dict create own [llength $cells] removable $free leaves $names]
  }

  # Means by clock at each corner, weighted by flops.
  proc ec_means {table} {
    set sums {}
    dict for {name row} $table {
      set clock [dict get $row clock]
      set count [dict get $row count]
      foreach corner {slow fast} {
        if {![dict exists $sums "$clock $corner"]} {
          dict set sums "$clock $corner" 0.0
        }
        dict set sums "$clock $corner" [expr {[dict get $sums "$clock $corner"] + $count * [dict get $row $corner]}]
      }
      dict incr sums "$clock count" $count
    }
    set means {}
    foreach key [dict keys $sums "* slow"] {
      set clock [lindex $key 0]
      foreach corner {slow fast} {
        dict set means $clock $corner [expr {[dict get $sums "$clock $corner"] / double([dict get $sums "$clock count"])}]
      }
    }
    return $means
  }
  set means [ec_means $table]

  # LAST CELL IN ANOTHER FORM
  # A leaf whose chain keeps its length can also move by part of a step: its last delay cell one
  # size larger drives the owner's clock pin faster, and the same cell in RVT slower. Each form's
  # move is measured for every such leaf at once on the extracted parasitics, which a cell's
  # change of form keeps, and the cells are put back.
  set fine_masters {}
  dict for {form cell} $::ec_fine_cells {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      error "eco_clock: no master $cell"
    }
    dict set fine_masters $form $master
  }
  set up_master [dict get $fine_masters up]
  set lasts {}
  dict for {name row} $table {
    if {[dict get $row own] < 1 || [dict get $row own] >= $::ec_most} {
      continue
    }
    lassign [ec_chain [$::ec_block findInst $name] _leaf_delay_] cells removable
    set last [lindex $cells end]
    if {[[$last getMaster] getName] eq $::ec_cell} {
      dict set lasts $name $last
    }
  }
  foreach form {up down} {
    dict for {name last} $lasts {
      $last swapMaster [dict get $fine_masters $form]
    }
    sta::worst_slack_cmd max
    set found_moves {}
    dict for {name last} $lasts {
      set row [dict get $table $name]
      set moves {}
      foreach index {1 2} corner {slow fast} {
        set times {}
        foreach pin [dict get $leaf_pins $name] {
          set found [ec_arrival $pin]
          if {![llength $found]} {
            error "eco_clock: no clock arrival at [get_full_name $pin] with [$last getName] as [dict get $::ec_fine_cells $form]"
          }
          lappend times [lindex $found $index]
        }
        lappend moves [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [dict get $row $corner]}]
      }
      if {($form eq "up" && [lindex $moves 0] < -1) || ($form eq "down" && [lindex $moves 0] > 1)} {
        dict set row $form $moves
        dict set table $name $row
        lappend found_moves [lindex $moves 0]
      }
      $last swapMaster [[ord::get_db] findMaster $::ec_cell]
    }
    sta::worst_slack_cmd max
    if {[llength $found_moves]} {
      puts [format "eco_clock: %d of %d leaves move by %+.1f to %+.1f ps at SS with their last cell as %s" \
        [llength $found_moves] [dict size $lasts] [tcl::mathfunc::min {*}$found_moves] \
        [tcl::mathfunc::max {*}$found_moves] [dict get $::ec_fine_cells $form]]
    } else {
      puts "eco_clock: no leaf moves with its last cell as [dict get $::ec_fine_cells $form]"
    }
  }

  # PLAN
  # The cells each leaf would take alone (negative: give back) for a target at SS, offset from
  # the clock's mean, and a weight on FF.
  proc ec_leaf_plan {table gate_chains means target weight} {
    set plan {}
    set ::ec_up_plan {}
    dict for {name row} $table {
      set clock [dict get $row clock]
      set slow [expr {[dict get $row slow] - [dict get $means $clock slow] - $target}]
      set fast [expr {[dict get $row fast] - [dict get $means $clock fast]}]
      set gate [dict get $row gate]
      set low [expr {-[dict get $row removable]}]
      if {$gate ne "" && [dict exists $gate_chains $gate]} {
        incr low [expr {-[dict get $gate_chains $gate removable]}]
      }
      set high [expr {$::ec_most - [dict get $row own]}]
      set best 0
      set best_cost ""
      for {set cells $low} {$cells <= $high} {incr cells} {
        set error_slow [expr {$slow + [ec_shift $row $cells 0]}]
        set error_fast [expr {$fast + [ec_shift $row $cells 1]}]
        set cost [expr {$error_slow * $error_slow + $weight * $error_fast * $error_fast}]
        if {$best_cost eq "" || $cost < $best_cost - 1e-9 || (abs($cost - $best_cost) <= 1e-9 && abs($cells) < abs($best))} {
          set best $cells
          set best_cost $cost
        }
      }
      foreach form {up down} {
        if {[dict exists $row $form]} {
          set error_slow [expr {$slow + [lindex [dict get $row $form] 0]}]
          set error_fast [expr {$fast + [lindex [dict get $row $form] 1]}]
          set cost [expr {$error_slow * $error_slow + $weight * $error_fast * $error_fast}]
          if {$cost < $best_cost - 1e-9} {
            set best 0
            set best_cost $cost
            dict set ::ec_up_plan $name $form
          }
        }
      }
      dict set plan $name $best
    }
    return $plan
  }

  # What a gate's chain gives back (never more than every leaf below it asks for), and what each
  # leaf's own chain then changes by.
  proc ec_realise {table gate_chains plan} {
    set gate_change {}
    dict for {gate_name chain} $gate_chains {
      set give 0
      foreach name [dict get $chain leaves] {
        set wanted [expr {[dict get $plan $name] + [dict get $table $name removable]}]
        set give [expr {min($give, $wanted)}]
      }
      set give [expr {max($give, -[dict get $chain removable])}]
      dict set gate_change $gate_name $give
    }
    set leaf_change {}
    set total {}
    dict for {name row} $table {
      set gate [dict get $row gate]
      set shared [expr {$gate ne "" && [dict exists $gate_change $gate] ? [dict get $gate_change $gate] : 0}]
      set own [expr {[dict get $plan $name] - $shared}]
      set own [expr {max(-[dict get $row removable], min($::ec_most - [dict get $row own], $own))}]
      dict set leaf_change $name $own
      dict set total $name [expr {$own + $shared}]
    }
    return [list $gate_change $leaf_change $total]
  }

  # Spread of the flops by clock at each corner once each leaf has moved by its total of cells.
  proc ec_spread {table total} {
    set bounds {}
    dict for {name row} $table {
      set clock [dict get $row clock]
      set cells [dict get $total $name]
      foreach corner {slow fast} index {0 1} {
        set shift [ec_shift $row $cells $index]
        set low [expr {[dict get $row ${corner}_min] + $shift}]
        set high [expr {[dict get $row ${corner}_max] + $shift}]
        if {![dict exists $bounds "$clock $corner"]} {
          dict set bounds "$clock $corner" [list $low $high]
        } else {
          lassign [dict get $bounds "$clock $corner"] old_low old_high
          dict set bounds "$clock $corner" [list [expr {min($old_low, $low)}] [expr {max($old_high, $high)}]]
        }
      }
    }
    return [dict map {key range} $bounds {expr {[lindex $range 1] - [lindex $range 0]}}]
  }

  set no_change [dict map {name row} $table {expr {0}}]
  set before [ec_spread $table $no_change]
  set clocks [lsort -unique [lmap row [dict values $table] {dict get $row clock}]]
  foreach clock $clocks {
    puts [format "eco_clock: %-9s before: flops over %.1f ps at SS and %.1f ps at FF, mean %.1f and %.1f ps" \
      $clock [dict get $before "$clock slow"] [dict get $before "$clock fast"] \
      [dict get $means $clock slow] [dict get $means $clock fast]]
  }

  # The grid: targets from 15 ps before to 15 ps after the mean at SS, weights on FF from none
  # to twice SS's. Each clock is judged apart; the clock with the most flops picks the plan.
  set main ""
  set most 0
  foreach clock $clocks {
    set count [tcl::mathop::+ {*}[lmap row [dict values $table] {
      expr {[dict get $row clock] eq $clock ? [dict get $row count] : 0}}]]
    if {$count > $most} {
      set main $clock
      set most $count
    }
  }
  # The earliest that each macro clock buffer's pins can come at SS, with every removable cell
  # of its chain taken out: a plan whose flops' mean lies less than the lead ahead of that leaves
  # the macro short of its lead whatever its chain does.
  set macro_earliest {}
  foreach inst [$::ec_block getInsts] {
    if {![regexp {^macro_clock_buffer_\d+$} [$inst getName]]} {
      continue
    }
    set times {}
    foreach iterm [[ec_output_net $inst] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set found [ec_arrival [ec_sta_pin $iterm]]
        if {[llength $found]} {
          set clock [lindex $found 0]
          lappend times [lindex $found 1]
        }
      }
    }
    if {[llength $times]} {
      lassign [ec_chain $inst _delay_] cells removable
      lappend macro_earliest [list $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times] \
        - $removable * $::ec_step_slow}]]
    }
  }
  proc ec_predicted_means {table total} {
    set sums {}
    dict for {name row} $table {
      set clock [dict get $row clock]
      set count [dict get $row count]
      if {![dict exists $sums $clock]} {
        dict set sums $clock {0.0 0}
      }
      lassign [dict get $sums $clock] sum weight
      dict set sums $clock [list [expr {$sum + $count * ([dict get $row slow] \
        + [ec_shift $row [dict get $total $name] 0])}] [expr {$weight + $count}]]
    }
    return [dict map {clock sum} $sums {expr {[lindex $sum 0] / [lindex $sum 1]}}]
  }

  # Every plan that narrows the spread within the growth allowed at FF is kept. The plan taken
  # has a spread at SS within 1 ps of the least; among those, the one whose latest macro can
  # still lead the flops by the lead less its tolerance, or comes nearest to that, then the one
  # of least spread and fewest changes.
  set candidates {}
  foreach weight {0.0 0.25 0.5 1.0 2.0} {
    for {set target -15} {$target <= 15} {incr target} {
      set plan [ec_leaf_plan $table $gate_chains $means $target $weight]
      lassign [ec_realise $table $gate_chains $plan] gate_change leaf_change total
      set spread [ec_spread $table $total]
      set ok 1
      foreach clock $clocks {
        if {[dict get $spread "$clock fast"] > [dict get $before "$clock fast"] + $::ec_fast_growth
            || [dict get $spread "$clock slow"] > [dict get $before "$clock slow"]} {
          set ok 0
        }
      }
      if {!$ok} {
        continue
      }
      set changed [expr {[tcl::mathop::+ 0 {*}[lmap value [dict values $gate_change] {expr {abs($value)}}]] \
        + [tcl::mathop::+ 0 {*}[lmap value [dict values $leaf_change] {expr {abs($value)}}]]}]
      set predicted [ec_predicted_means $table $total]
      set floor ""
      foreach entry $macro_earliest {
        lassign $entry clock earliest
        if {[dict exists $predicted $clock]} {
          set lead [expr {[dict get $predicted $clock] - $earliest}]
          set floor [expr {$floor eq "" ? $lead : min($floor, $lead)}]
        }
      }
      if {$floor eq ""} {
        set floor $::ec_lead
      }
      set plan_spread [format %.1f [dict get $spread "$main slow"]]
      lappend candidates [list [list $plan_spread $floor $changed] \
        $target $weight $gate_change $leaf_change $total $spread $::ec_up_plan]
    }
  }
  set best ""
  if {[llength $candidates]} {
    set least [tcl::mathfunc::min {*}[lmap candidate $candidates {lindex $candidate 0 0}]]
    set need [expr {$::ec_lead - $::ec_lead_tolerance}]
    set near 0
    foreach candidate $candidates {
      lassign [lindex $candidate 0] plan_spread floor changed
      if {$plan_spread > $least + 1.0} {
        continue
      }
      incr near
      set key [list [expr {-min($floor, $need)}] $plan_spread $changed]
      set better [expr {$best eq ""}]
      if {!$better} {
        foreach a $key b $best_key {
          if {$a < $b} {
            set better 1
            break
          }
          if {$a > $b} {
            break
          }
        }
      }
      if {$better} {
        set best [lrange $candidate 1 end]
        set best_key $key
        set best_floor $floor
      }
    }
    puts [format "eco_clock: %d plans, %d within 1 ps of the least spread (%.1f ps); the plan taken lets every macro lead by %.1f ps at best" \
      [llength $candidates] $near $least $best_floor]
  }
  if {$best eq ""} {
    puts "eco_clock: no plan narrows the spread at SS within the growth allowed at FF; the tree is kept"
    return
  }
  lassign $best target weight gate_change leaf_change total spread ::ec_up_plan

  # The last cells of the plan take their other form, and their leaves are measured again.
  sta::worst_slack_cmd max
  dict for {name form} $::ec_up_plan {
    lassign [ec_chain [$::ec_block findInst $name] _leaf_delay_] cells removable
    [lindex $cells end] swapMaster [dict get $fine_masters $form]
  }
  sta::worst_slack_cmd max
  dict for {name form} $::ec_up_plan {
    set row [dict get $table $name]
    foreach index {1 2} corner {slow fast} {
      set times {}
      foreach pin [dict get $leaf_pins $name] {
        lappend times [lindex [ec_arrival $pin] $index]
      }
      set move [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [dict get $row $corner]}]
      foreach key [list $corner ${corner}_min ${corner}_max] {
        dict set row $key [expr {[dict get $row $key] + $move}]
      }
    }
    dict set table $name $row
  }
  set forms [dict values $::ec_up_plan]
  puts [format "eco_clock: last delay cells made %s on %d leaves and %s on %d" \
    [dict get $::ec_fine_cells up] [llength [lsearch -all -exact $forms up]] \
    [dict get $::ec_fine_cells down] [llength [lsearch -all -exact $forms down]]]
  set ::ec_up_plan {}

  # TRIM
  # Whole cells leave each leaf up to half a step off the target: 17 ps where the step is the
  # last cell's 34 ps ahead of a DC gate. A leaf still more than 6 ps off takes its driver one
  # size larger (late) or smaller (early), all such leaves at once on the extracted parasitics
  # before any chain changes, and keeps the new size only where the measured move shrinks the
  # miss; the move is then added to the leaf's prediction, on the assumption that it adds to
  # that of its chain's change.
  set ladders [list {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24} {ICGx5p33DC ICGx6p67DC ICGx8DC}]
  set swapped {}
  dict for {name row} $table {
    if {[dict get $row own] >= $::ec_most && ![dict get $row removable]} {
      continue
    }
    set clock [dict get $row clock]
    set miss [expr {[dict get $row slow] + [ec_shift $row [dict get $total $name] 0] \
      - [dict get $means $clock slow] - $target}]
    if {abs($miss) <= 6} {
      continue
    }
    set inst [$::ec_block findInst $name]
    if {![regexp {^([^_]+)(_.*)$} [[$inst getMaster] getName] -> size suffix]} {
      continue
    }
    foreach ladder $ladders {
      set index [lsearch -exact $ladder $size]
      if {$index >= 0} {
        break
      }
    }
    if {$index < 0} {
      continue
    }
    incr index [expr {$miss > 0 ? 1 : -1}]
    if {$index < 0 || $index >= [llength $ladder]} {
      continue
    }
    set new [[ord::get_db] findMaster [lindex $ladder $index]$suffix]
    if {$new eq "NULL"} {
      continue
    }
    dict set swapped $name [list [$inst getMaster] $miss]
    $inst swapMaster $new
  }
  sta::worst_slack_cmd max
  set kept 0
  dict for {name entry} $swapped {
    lassign $entry old miss
    set row [dict get $table $name]
    set slows {}
    set fasts {}
    foreach pin [dict get $leaf_pins $name] {
      set found [ec_arrival $pin]
      if {![llength $found]} {
        error "eco_clock: no clock arrival at [get_full_name $pin] after resizing [$old getName]"
      }
      lappend slows [lindex $found 1]
      lappend fasts [lindex $found 2]
    }
    set move_slow [expr {[tcl::mathop::+ {*}$slows] / [llength $slows] - [dict get $row slow]}]
    set move_fast [expr {[tcl::mathop::+ {*}$fasts] / [llength $fasts] - [dict get $row fast]}]
    if {abs($miss + $move_slow) < abs($miss)} {
      incr kept
      foreach key {slow slow_min slow_max} {
        dict set row $key [expr {[dict get $row $key] + $move_slow}]
      }
      foreach key {fast fast_min fast_max} {
        dict set row $key [expr {[dict get $row $key] + $move_fast}]
      }
      dict set table $name $row
    } else {
      [$::ec_block findInst $name] swapMaster $old
    }
  }
  sta::worst_slack_cmd max
  set spread [ec_spread $table $total]
  puts "eco_clock: [dict size $swapped] leaf drivers resized more than 6 ps off the target, $kept kept"

  # EDITS
  set added 0
  set removed 0
  dict for {gate_name change} $gate_change {
    if {$change != 0} {
      ec_change_chain [$::ec_block findInst $gate_name] _leaf_delay_ $change
      incr removed [expr {-$change}]
    }
  }
  dict for {name change} $leaf_change {
    if {$change != 0} {
      ec_change_chain [$::ec_block findInst $name] _leaf_delay_ $change
      if {$change > 0} {
        incr added $change
      } else {
        incr removed [expr {-$change}]
      }
    }
  }
  set moved [llength [lsearch -all -not -exact [dict values $total] 0]]
  puts [format "eco_clock: target %+d ps from the mean at SS, weight %.2f on FF: %d leaves moved, %d delay cells added, %d removed" \
    $target $weight $moved $added $removed]
  set predicted_means {}
  foreach clock $clocks {
    set sums {slow 0.0 fast 0.0 count 0}
    dict for {name row} $table {
      if {[dict get $row clock] ne $clock} {
        continue
      }
      set cells [dict get $total $name]
      set count [dict get $row count]
      dict set sums slow [expr {[dict get $sums slow] + $count * ([dict get $row slow] + [ec_shift $row $cells 0])}]
      dict set sums fast [expr {[dict get $sums fast] + $count * ([dict get $row fast] + [ec_shift $row $cells 1])}]
      dict incr sums count $count
    }
    dict set predicted_means $clock [expr {[dict get $sums slow] / [dict get $sums count]}]
    puts [format "eco_clock: %-9s predicted: flops over %.1f ps at SS and %.1f ps at FF, mean %.1f and %.1f ps" \
      $clock [dict get $spread "$clock slow"] [dict get $spread "$clock fast"] \
      [dict get $predicted_means $clock] [expr {[dict get $sums fast] / [dict get $sums count]}]]
  }

  # MACRO LEAD
  # Each macro clock buffer (clock_tree.tcl) keeps its pins DS_MACRO_LEAD ahead of the flops'
  # predicted mean at SS, to within the tolerance, by whole cells of its chain.
  set buffers 0
  set macro_changed 0
  set leads {}
  set macro_changes {}
  foreach inst [$::ec_block getInsts] {
    if {![regexp {^macro_clock_buffer_\d+$} [$inst getName]]} {
      continue
    }
    incr buffers
    set times {}
    set clock ""
    foreach iterm [[ec_output_net $inst] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set found [ec_arrival [ec_sta_pin $iterm]]
        if {![llength $found]} {
          error "eco_clock: no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set clock [lindex $found 0]
        lappend times [lindex $found 1]
      }
    }
    if {![llength $times]} {
      error "eco_clock: [$inst getName] drives no macro pin"
    }
    set lead [expr {[dict get $predicted_means $clock] - [tcl::mathop::+ {*}$times] / [llength $times]}]
    set change 0
    if {abs($lead - $::ec_lead) > $::ec_lead_tolerance} {
      lassign [ec_chain $inst _delay_] cells removable
      set change [expr {round(($lead - $::ec_lead) / $::ec_step_slow)}]
      set change [expr {max(-$removable, min($::ec_most - [llength $cells], $change))}]
      # A chain left as it is can still move by part of a cell (below), up to about 8 ps, so a
      # whole cell is taken only where it comes nearer the target than that.
      if {$change != 0 && abs($lead - $change * $::ec_step_slow - $::ec_lead) >= abs($lead - $::ec_lead) - 8} {
        set change 0
      }
      if {$change != 0} {
        ec_change_chain $inst _delay_ $change
        incr macro_changed
      }
    }
    dict set leads [$inst getName] [expr {$lead - $change * $::ec_step_slow}]
    dict set macro_changes [$inst getName] $change
  }
  if {!$buffers} {
    error "eco_clock: no macro clock buffer found"
  }
  puts [format "eco_clock: %d macro clock buffers, %d chains changed, predicted lead %.1f to %.1f ps at SS (target %d)" \
    $buffers $macro_changed [tcl::mathfunc::min {*}[dict values $leads]] [tcl::mathfunc::max {*}[dict values $leads]] \
    $::ec_lead]

  # A whole cell moves a lead by about 22 ps, so a lead more than 6 ps off the target tries the
  # buffer one size up (earlier) or down (later). A size change keeps the nets and their
  # parasitics, so its effect is measured: the arrival with the new size less that with the old.
  proc ec_macro_arrival {inst} {
    set times {}
    foreach iterm [[ec_output_net $inst] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend times [lindex [ec_arrival [ec_sta_pin $iterm]] 1]
      }
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  # The ladder reaches the tree's macro clock buffer (BUFx16f, clock_tree.tcl) and one size
  # above it; a buffer of a size not on it is left alone.
  set ladder {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
  # A macro more than 6 ps off the target, with its chain as it was, first tries its chain's last
  # cell in the other form that moves it the right way (one size larger for a macro too late,
  # RVT for one too early), which moves it by part of a cell, measured the same way.
  set resized 0
  set refined 0
  dict for {name lead} $leads {
    if {abs($lead - $::ec_lead) <= 6 || [dict get $macro_changes $name] != 0} {
      continue
    }
    set inst [$::ec_block findInst $name]
    lassign [ec_chain $inst _delay_] cells removable
    if {![llength $cells] || [[[lindex $cells end] getMaster] getName] ne $::ec_cell} {
      continue
    }
    set last [lindex $cells end]
    sta::worst_slack_cmd max
    set before_arrival [ec_macro_arrival $inst]
    $last swapMaster [dict get $fine_masters [expr {$lead < $::ec_lead ? "up" : "down"}]]
    sta::worst_slack_cmd max
    set new_lead [expr {$lead + $before_arrival - [ec_macro_arrival $inst]}]
    if {abs($new_lead - $::ec_lead) < abs($lead - $::ec_lead)} {
      dict set leads $name $new_lead
      incr refined
    } else {
      $last swapMaster [[ord::get_db] findMaster $::ec_cell]
    }
  }
  puts "eco_clock: $refined macro chains with their last cell in another form"
  dict for {name lead} $leads {
    if {abs($lead - $::ec_lead) <= 6} {
      continue
    }
    set inst [$::ec_block findInst $name]
    set old [$inst getMaster]
    if {![regexp {^(BUF[^_]+)(_.*)$} [$old getName] -> size suffix]} {
      continue
    }
    set index [lsearch -exact $ladder $size]
    if {$index < 0} {
      continue
    }
    incr index [expr {$lead < $::ec_lead ? 1 : -1}]
    if {$index < 0 || $index >= [llength $ladder]} {
      continue
    }
    set new [[ord::get_db] findMaster [lindex $ladder $index]$suffix]
    if {$new eq "NULL"} {
      continue
    }
    sta::worst_slack_cmd max
    set before_arrival [ec_macro_arrival $inst]
    $inst swapMaster $new
    sta::worst_slack_cmd max
    set new_lead [expr {$lead + $before_arrival - [ec_macro_arrival $inst]}]
    if {abs($new_lead - $::ec_lead) < abs($lead - $::ec_lead)} {
      dict set leads $name $new_lead
      incr resized
    } else {
      $inst swapMaster $old
    }
  }
  puts [format "eco_clock: %d macro clock buffers resized, predicted lead %.1f to %.1f ps at SS" \
    $resized [tcl::mathfunc::min {*}[dict values $leads]] [tcl::mathfunc::max {*}[dict values $leads]]]
  global_connect
}}
