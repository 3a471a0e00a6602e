# MACRO LEAD ON THE ROUTES
# The tree stage sets each macro's clock lead on the placement estimate (macro_chains.tcl),
# and the leaf balance on the routes then moves the flops' mean. Here each macro clock buffer's
# chain of delay cells is corrected on the global routes' parasitics, so that its macro pins
# arrive DS_MACRO_LEAD ahead of the flops' mean at SS. The chains are found by the names that
# macro_chains.tcl gave them: macro_clock_buffer_N, fed through macro_clock_buffer_N_delay_I.
# Four passes; the step of a cell is measured again after each. A late buffer without delay
# cells moves one level up the tree. On a copy of the seventh pass's global routes, where the
# macros lay 56 to 82 ps late, three passes left them -9.7 to 22.1 ps off. Sourced in the
# global-route stage's session, between global_route -start_incremental and -end_incremental.
set ::ds_ml_lead $::env(DS_MACRO_LEAD)
set ::ds_ml_cell BUFx2_ASAP7_75t_L
set ::ds_ml_step 17.0                     ;# ps through a delay cell at SS on the routes, as first predicted
set ::ds_ml_most 10                       ;# delay cells ahead of a buffer at most
set ::ds_ml_tolerance 8                   ;# ps of miss left alone

source [file join [file dirname [info script]] clock_cells.tcl]

proc ds_ml_slow {pin} {
  set found [ds_clock_arrival $pin]
  if {![dict exists $found slow]} {
    return {}
  }
  return [list [dict get $found clock] [dict get $found slow]]
}

# Flops' mean arrival at SS by clock, macro pins apart.
proc ds_ml_flop_means {} {
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set found [ds_ml_slow $pin]
    if {[llength $found]} {
      dict lappend times {*}$found
    }
  }
  return [dict map {clock values} $times {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
  }]
}

# Macro clock buffers with their chain, tap net and macro pins.
proc ds_ml_buffers {} {
  set block [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^macro_clock_buffer_\d+$} $name]} {
      continue
    }
    set chain {}
    for {set index 0} {[set cell [$block findInst ${name}_delay_$index]] ne "NULL"} {incr index} {
      lappend chain $cell
    }
    set input "NULL"
    set output "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      } elseif {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {[llength $chain]} {
      foreach iterm [[lindex $chain 0] getITerms] {
        if {[$iterm isInputSignal]} {
          set tap [$iterm getNet]
        }
      }
    } else {
      set tap [$input getNet]
    }
    set pins {}
    foreach iterm [[$output getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set pin [get_pins -quiet [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        if {![llength $pin]} {
          error "macro_lead: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lappend pins $pin
      }
    }
    if {$tap eq "NULL" || ![llength $pins]} {
      error "macro_lead: $name has no tap net or no macro pin"
    }
    lappend buffers [list $inst $input $tap $chain $pins]
  }
  if {![llength $buffers]} {
    error "macro_lead: no macro clock buffer found"
  }
  return $buffers
}

# The net ahead of a tap net's driver, with the delay through that driver at SS, or "" where
# the driver is not a plain tree buffer.
proc ds_ml_parent {tap} {
  set driver "NULL"
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set name [string map {\\ ""} [[$driver getInst] getName]]
      set in_pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
      set out_pin [get_pins -quiet $name/[[$driver getMTerm] getName]]
      if {![llength $in_pin] || ![llength $out_pin]} {
        return ""
      }
      set in [lindex [ds_ml_slow $in_pin] 1]
      set out [lindex [ds_ml_slow $out_pin] 1]
      if {$in eq "" || $out eq ""} {
        return ""
      }
      return [list [$iterm getNet] [expr {$out - $in}]]
    }
  }
  return ""
}

# Misses at SS in ps (late is positive), by buffer name.
proc ds_ml_misses {buffers} {
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
  set means [ds_ml_flop_means]
  set misses {}
  foreach entry $buffers {
    lassign $entry inst input tap chain pins
    set times {}
    foreach pin $pins {
      lassign [ds_ml_slow $pin] clock time
      lappend times $time
    }
    set arrival [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    dict set misses [$inst getName] [expr {$arrival - ([dict get $means $clock] - $::ds_ml_lead)}]
  }
  return $misses
}

proc ds_ml_chain {entry count} {
  lassign $entry inst input tap chain pins
  set block [ord::get_db_block]
  foreach cell $chain {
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
  $input disconnect
  set master [[ord::get_db] findMaster $::ds_ml_cell]
  set box [$inst getBBox]
  $input connect [ds_delay_chain [$inst getName] _delay_ 0 $count $master [$box xMin] [$box yMin] $tap]
}

proc ds_ml_report {label misses} {
  set values [dict values $misses]
  puts [format "macro_lead: %-6s %d buffers, lead off by %6.1f to %6.1f ps at SS (late positive, target %d ps)" \
    $label [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $::ds_ml_lead]
}

set buffers [ds_ml_buffers]
set misses [ds_ml_misses $buffers]
ds_ml_report before $misses
for {set pass 0} {$pass < 4} {incr pass} {
  set changed {}
  foreach entry $buffers {
    lassign $entry inst input tap chain pins
    set miss [dict get $misses [$inst getName]]
    if {abs($miss) <= $::ds_ml_tolerance} {
      continue
    }
    set count [expr {[llength $chain] + round($miss / -$::ds_ml_step)}]
    if {$count < 0 && ![llength $chain]} {
      # Late with no chain left: the buffer moves one level up the tree, to the net ahead of
      # its tap's driver, if that driver is a plain tree buffer.
      set parent [ds_ml_parent $tap]
      if {$parent ne ""} {
        lassign $parent parent_net gain
        set count [expr {max(0, min($::ds_ml_most, round(($gain - $miss) / $::ds_ml_step)))}]
        set entry [list $inst $input $parent_net $chain $pins]
        dict set changed [$inst getName] [list $miss 0]
        ds_ml_chain $entry $count
      }
      continue
    }
    set count [expr {max(0, min($::ds_ml_most, $count))}]
    if {$count != [llength $chain]} {
      dict set changed [$inst getName] [list $miss [expr {$count - [llength $chain]}]]
      ds_ml_chain $entry $count
    }
  }
  puts "macro_lead: pass $pass, [dict size $changed] chains changed at [format %.1f $::ds_ml_step] ps a cell"
  if {![dict size $changed]} {
    break
  }
  global_connect
  detailed_placement
  global_route -end_incremental
  global_route -start_incremental
  set buffers [ds_ml_buffers]
  set new [ds_ml_misses $buffers]
  # The step measured over the chains that changed.
  set shift 0.0
  set cells 0
  dict for {name entry} $changed {
    lassign $entry old added
    set shift [expr {$shift + [dict get $new $name] - $old}]
    incr cells $added
  }
  if {$cells != 0 && $shift / $cells > 5.0} {
    set ::ds_ml_step [expr {min(30.0, max(10.0, $shift / $cells))}]
  }
  set misses $new
}
ds_ml_report after $misses
