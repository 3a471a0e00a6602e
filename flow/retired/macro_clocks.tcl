# RETIRED: not part of the flow, the build or CI. This is the CTS hook that clocked the macros
# in the tenth full pass (runs/tenth-full-pass.rst), as flow/hooks/macro_clocks.tcl, sourced
# by flow/hooks/cts_post.tcl; it runs in the flow of commit 6fce452. Since commit 8291027 the
# flow's own tree drives the macro clock buffers (flow/hooks/clock_tree.tcl,
# flow/hooks/macro_chains.tcl).
#
# MACRO CLOCK PINS
# The macro clock pins taken off the clock nets before the tree (cts_pre.tcl) get a buffer of
# their own for each macro, because each pin loads 25 fF, which moves any tree net that it is
# hung on. The buffer's input is joined, through up to ten delay cells, to a near net of the
# ungated tree, chosen so that the macro pins arrive the lead ahead of the flops' mean arrival
# at the slow corner. The arrival at a new pin is predicted from the net's nearest load. A net
# takes two buffers at most, since each new wire slows the net's own sinks. Up to four more
# passes move the buffers that missed the lead by more than 8 ps.
set ::ds_lead $::env(DS_MACRO_LEAD)
set ::ds_buffer BUFx6f_ASAP7_75t_L
set ::ds_buffer_delay 25                  ;# ps through the buffer, as first predicted
set ::ds_delay_cell BUFx2_ASAP7_75t_L
set ::ds_delay 15                         ;# ps through a delay cell, as predicted
set ::ds_delay_cells 10                   ;# delay cells ahead of a buffer at most
set ::ds_wire_delay 0.3                   ;# ps a micron of new clock wire, as predicted
set ::ds_near_weight 0.1                  ;# ps of arrival error traded for a micron of wire
set ::ds_reach 50                         ;# um to the farthest net tried while one is nearer
set ::ds_per_net 2                        ;# buffers on one tree net at most
set ::ds_dbu [[ord::get_db_block] getDbUnitsPerMicron]

source [file join [file dirname [info script]] clock_cells.tcl]

proc ds_slow_arrival {pin} {
  set found [ds_clock_arrival $pin]
  if {![dict exists $found slow]} {
    return {}
  }
  return [list [dict get $found clock] [dict get $found slow]]
}

proc ds_position {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc ds_sta_pin {iterm} {
  return [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc ds_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc ds_update {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

set_propagated_clock [all_clocks]
ds_update

# FLOPS' MEAN ARRIVAL
set ::ds_macro_pins {}
foreach entry $::ds_macro_clocks {
  dict set ::ds_macro_pins [get_full_name [ds_sta_pin [lindex $entry 0]]] 1
}
proc ds_flop_means {} {
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[dict exists $::ds_macro_pins [get_full_name $pin]]} {
      continue
    }
    set found [ds_slow_arrival $pin]
    if {[llength $found]} {
      dict lappend times {*}$found
    }
  }
  return [dict map {clock values} $times {ds_mean $values}]
}

# TAPS
# Nets of the ungated tree below a tree buffer, found from each clock's source through the
# buffers alone, with the arrival and the place of each of their loads.
set ::ds_taps {}
foreach clock [all_clocks] {
  set queue {}
  foreach source [get_property $clock sources] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue {*}[get_nets -quiet [[$bterm getNet] getName]]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set found [ds_slow_arrival $load]
      if {[llength $found]} {
        lappend loads [list [get_full_name $load] [lindex $found 1]]
      }
      set cell [get_cells -of_objects $load]
      if {[string match BUF* [get_property $cell ref_name]]} {
        lappend queue {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
    set db_net [sta::sta_to_db_net $net]
    if {![llength $loads] || [llength [$db_net getBTerms]]} {
      continue
    }
    set arrivals [dict create {*}[join $loads]]
    set points {}
    foreach iterm [$db_net getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set name [string map {\\ ""} $name]
      if {[dict exists $arrivals $name]} {
        lappend points [list {*}[ds_position $iterm] [dict get $arrivals $name]]
      }
    }
    if {[llength $points]} {
      lappend ::ds_taps [list $db_net [get_name $clock] $points]
    }
  }
}
if {![llength $::ds_taps]} {
  error "macro_clocks: no net of an ungated clock tree found"
}

proc ds_best_tap {x y clock target} {
  set best "NULL"
  set best_count 0
  set best_cost 1e30
  foreach tap $::ds_taps {
    lassign $tap net tap_clock points
    if {$tap_clock ne $clock} {
      continue
    }
    set taken 0
    foreach iterm [$net getITerms] {
      if {[string match macro_clock_* [[$iterm getInst] getName]]} {
        incr taken
      }
    }
    if {$taken >= $::ds_per_net} {
      continue
    }
    set distance 1e30
    foreach point $points {
      lassign $point px py time
      set gap [expr {(abs($px - $x) + abs($py - $y)) / double($::ds_dbu)}]
      if {$gap < $distance} {
        set distance $gap
        set nearest $time
      }
    }
    set arrival [expr {$nearest + $::ds_wire_delay * $distance}]
    set count [expr {max(0, min($::ds_delay_cells, round(($target - $arrival) / $::ds_delay)))}]
    set cost [expr {abs($arrival + $count * $::ds_delay - $target) + $::ds_near_weight * $distance + $count}]
    if {$distance > $::ds_reach} {
      set cost [expr {$cost + 1e6}]
    }
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
      set best_count $count
    }
  }
  if {$best eq "NULL"} {
    error "macro_clocks: no tap on $clock"
  }
  return [list $best $best_count]
}

# A buffer's input is joined to its tap through a chain of delay cells, built anew on each
# move.
set ::ds_chains {}
proc ds_hang {entry tap count} {
  lassign $entry buffer input pin clock x y
  set block [ord::get_db_block]
  if {[dict exists $::ds_chains $buffer]} {
    foreach cell [dict get $::ds_chains $buffer] {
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
  }
  $input disconnect
  set master [[ord::get_db] findMaster $::ds_delay_cell]
  set driver [ds_delay_chain [$buffer getName] _delay_ 0 $count $master $x $y $tap]
  set chain {}
  for {set index 0} {$index < $count} {incr index} {
    lappend chain [$block findInst [$buffer getName]_delay_$index]
  }
  $input connect $driver
  dict set ::ds_chains $buffer $chain
  return [list $tap $count]
}

# BUFFERS
# One for each macro, at the middle of its clock pins.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::ds_buffer]
set macros {}
foreach entry $::ds_macro_clocks {
  lassign $entry iterm old_net
  dict lappend macros [[$iterm getInst] getName] $entry
}
set buffers {}
set index 0
dict for {name entries} $macros {
  set xs {}
  set ys {}
  foreach entry $entries {
    lassign [ds_position [lindex $entry 0]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {round([ds_mean $xs])}]
  set y [expr {round([ds_mean $ys])}]
  set buffer [odb::dbInst_create $block $master macro_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  set clock [get_name [get_clocks [lindex $entries 0 1]]]
  lappend buffers [list $buffer $input [lindex $entries 0 0] $clock $x $y]
  incr index
}
global_connect

# FIRST PASS
set means [ds_flop_means]
set targets {}
set hung {}
foreach entry $buffers {
  lassign $entry buffer input pin clock x y
  set target [expr {[dict get $means $clock] - $::ds_lead - $::ds_buffer_delay}]
  dict set targets $buffer $target
  dict set hung $buffer [ds_hang $entry {*}[ds_best_tap $x $y $clock $target]]
}
global_connect
ds_update

# CORRECTION PASSES
# Half the miss is taken off the target each pass, since a move also shifts its neighbours.
# Each buffer ends on the tap and chain where it missed least.
proc ds_misses {buffers} {
  set means [ds_flop_means]
  set misses {}
  foreach entry $buffers {
    lassign $entry buffer input pin clock x y
    dict set misses $buffer [expr {[lindex [ds_slow_arrival [ds_sta_pin $pin]] 1] - ([dict get $means $clock] - $::ds_lead)}]
  }
  return $misses
}
set best {}
for {set pass 0} {$pass < 4} {incr pass} {
  set misses [ds_misses $buffers]
  set moved 0
  foreach entry $buffers {
    lassign $entry buffer input pin clock x y
    set miss [dict get $misses $buffer]
    if {![dict exists $best $buffer] || abs($miss) < abs([lindex [dict get $best $buffer] 0])} {
      dict set best $buffer [list $miss {*}[dict get $hung $buffer]]
    }
    if {abs($miss) > 8} {
      set target [expr {[dict get $targets $buffer] - 0.5 * $miss}]
      dict set targets $buffer $target
      dict set hung $buffer [ds_hang $entry {*}[ds_best_tap $x $y $clock $target]]
      incr moved
    }
  }
  if {!$moved} {
    break
  }
  global_connect
  ds_update
}
if {$moved} {
  set misses [ds_misses $buffers]
  set moved 0
  foreach entry $buffers {
    lassign $entry buffer input pin clock x y
    lassign [dict get $best $buffer] best_miss best_net best_count
    if {abs([dict get $misses $buffer]) > abs($best_miss) && [dict get $hung $buffer] ne [list $best_net $best_count]} {
      dict set hung $buffer [ds_hang $entry $best_net $best_count]
      incr moved
    }
  }
  if {$moved} {
    global_connect
    ds_update
  }
}

# RESULT
set means [ds_flop_means]
foreach entry $buffers {
  lassign $entry buffer input pin clock x y
  foreach macro_entry [dict get $macros [[$pin getInst] getName]] {
    set iterm [lindex $macro_entry 0]
    set time [lindex [ds_slow_arrival [ds_sta_pin $iterm]] 1]
    lassign [dict get $hung $buffer] tap count
    puts [format "macro_clocks: %-44s %-5s lead %6.1f ps at SS, %s and %d delay cells on %s" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {[dict get $means $clock] - $time}] \
      [$buffer getName] $count [$tap getName]]
  }
}
