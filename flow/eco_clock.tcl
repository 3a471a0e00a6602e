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
    dict set registers [[$iterm getInst] getName] 1
  }
  if {![dict size $leaves]} {
    error "eco_clock: no register with a propagated clock at both corners"
  }

  # The step of one delay cell at each corner, measured over the chains as built: the arrival at
  # the owner's clock input less that at the chain's first cell, over the chain's length.
  set step_slow {}
  set step_fast {}
  foreach owner_name [dict keys $leaves] {
    set owner [$::ec_block findInst $owner_name]
    lassign [ec_chain $owner _leaf_delay_] cells removable
    if {![llength $cells] || [ec_clock_input $owner] eq "NULL"} {
      continue
    }
    set head [ec_arrival [ec_sta_pin [ec_clock_input [lindex $cells 0]]]]
    set tail [ec_arrival [ec_sta_pin [ec_clock_input $owner]]]
    if {[llength $head] && [llength $tail]} {
      lappend step_slow [expr {([lindex $tail 1] - [lindex $head 1]) / [llength $cells]}]
      lappend step_fast [expr {([lindex $tail 2] - [lindex $head 2]) / [llength $cells]}]
    }
  }
  if {[llength $step_slow] < 10} {
    error "eco_clock: [llength $step_slow] chains to measure the step of a delay cell on"
  }
  set ::ec_step_slow [expr {[tcl::mathop::+ {*}$step_slow] / [llength $step_slow]}]
  set ::ec_step_fast [expr {[tcl::mathop::+ {*}$step_fast] / [llength $step_fast]}]
  puts [format "eco_clock: a delay cell adds %.1f ps at SS and %.1f ps at FF (mean of %d chains)" \
    $::ec_step_slow $::ec_step_fast [llength $step_slow]]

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
      own $own removable $removable gate $gate_name]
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

  # PLAN
  # The cells each leaf would take alone (negative: give back) for a target at SS, offset from
  # the clock's mean, and a weight on FF.
  proc ec_leaf_plan {table gate_chains means target weight} {
    set plan {}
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
        set error_slow [expr {$slow + $cells * $::ec_step_slow}]
        set error_fast [expr {$fast + $cells * $::ec_step_fast}]
        set cost [expr {$error_slow * $error_slow + $weight * $error_fast * $error_fast}]
        if {$best_cost eq "" || $cost < $best_cost - 1e-9 || (abs($cost - $best_cost) <= 1e-9 && abs($cells) < abs($best))} {
          set best $cells
          set best_cost $cost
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
      foreach corner {slow fast} step [list $::ec_step_slow $::ec_step_fast] {
        set low [expr {[dict get $row ${corner}_min] + $cells * $step}]
        set high [expr {[dict get $row ${corner}_max] + $cells * $step}]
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
  set best ""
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
      set score [list [format %.1f [dict get $spread "$main slow"]] $changed]
      if {$best eq "" || [lindex $score 0] < [lindex $best 0 0]
          || ([lindex $score 0] == [lindex $best 0 0] && [lindex $score 1] < [lindex $best 0 1])} {
        set best [list $score $target $weight $gate_change $leaf_change $total $spread]
      }
    }
  }
  if {$best eq ""} {
    puts "eco_clock: no plan narrows the spread at SS within the growth allowed at FF; the tree is kept"
    return
  }
  lassign $best score target weight gate_change leaf_change total spread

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
      dict set sums slow [expr {[dict get $sums slow] + $count * ([dict get $row slow] + $cells * $::ec_step_slow)}]
      dict set sums fast [expr {[dict get $sums fast] + $count * ([dict get $row fast] + $cells * $::ec_step_fast)}]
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
      if {$change != 0} {
        ec_change_chain $inst _delay_ $change
        incr macro_changed
      }
    }
    dict set leads [$inst getName] [expr {$lead - $change * $::ec_step_slow}]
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
  set ladder {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f}
  set resized 0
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
