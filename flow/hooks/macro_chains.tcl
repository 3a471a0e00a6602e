# MACRO CLOCK LEAD
# The tree (clock_tree.tcl) joins each macro's clock buffer, macro_clock_buffer_N, a level
# above the flops' leaves, so that its pins arrive early. Here each buffer gets a chain of
# delay cells between its tree net and its input, macro_clock_buffer_N_delay_I, so that its
# pins arrive DS_MACRO_LEAD ahead of the flops' mean at the slow corner. The step of a cell is
# measured after each pass; four passes at most, and a miss within the tolerance is left.
# The global-route stage (macro_lead.tcl) and the ECO stages correct the same chains.
set ::ds_mc_lead $::env(DS_MACRO_LEAD)
set ::ds_mc_cell BUFx2_ASAP7_75t_L
set ::ds_mc_step 19.0                     ;# ps through a delay cell at SS, as first predicted
set ::ds_mc_most 10                       ;# delay cells ahead of a buffer at most
set ::ds_mc_tolerance 6                   ;# ps of miss left alone

source [file join [file dirname [info script]] clock_cells.tcl]

proc ds_mc_slow {pin} {
  set found [ds_clock_arrival $pin]
  if {![dict exists $found slow]} {
    return {}
  }
  return [dict get $found slow]
}

proc ds_mc_update {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# The flops' mean arrival at SS, macro pins apart.
proc ds_mc_flop_mean {} {
  set sum 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set time [ds_mc_slow $pin]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  if {!$count} {
    error "macro_chains: no flop clock arrival"
  }
  return [expr {$sum / $count}]
}

# The mean lead of a buffer's macro pins over the flops' mean.
proc ds_mc_lead {buffer mean} {
  set times {}
  foreach iterm [[ds_mc_output $buffer] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins -quiet [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      set time [ds_mc_slow $pin]
      if {$time eq ""} {
        error "macro_chains: no clock arrival at [[$iterm getInst] getName]"
      }
      lappend times $time
    }
  }
  return [expr {$mean - [tcl::mathop::+ {*}$times] / double([llength $times])}]
}

proc ds_mc_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Buffers with their tree net (ahead of any chain) and chain length.
set block [ord::get_db_block]
set ::ds_mc_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^macro_clock_buffer_\d+$} [$inst getName]]} {
    continue
  }
  dict set ::ds_mc_buffers [$inst getName] [list $inst [[$inst findITerm A] getNet] 0]
}
if {![dict size $::ds_mc_buffers]} {
  error "macro_chains: no macro clock buffer"
}

proc ds_mc_chain {name count} {
  lassign [dict get $::ds_mc_buffers $name] buffer tap old
  set block [ord::get_db_block]
  for {set index 0} {$index < $old} {incr index} {
    set cell [$block findInst ${name}_delay_$index]
    set net [ds_mc_output $cell]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
  set input [$buffer findITerm A]
  $input disconnect
  set box [$buffer getBBox]
  set master [[ord::get_db] findMaster $::ds_mc_cell]
  set driver [ds_delay_chain $name _delay_ 0 $count $master [$box xMin] [$box yMin] $tap]
  $input connect $driver
  dict set ::ds_mc_buffers $name [list $buffer $tap $count]
}

set_propagated_clock [all_clocks]
ds_mc_update
set step $::ds_mc_step
set before {}
for {set pass 0} {$pass < 4} {incr pass} {
  set mean [ds_mc_flop_mean]
  set leads {}
  set changed 0
  dict for {name entry} $::ds_mc_buffers {
    lassign $entry buffer tap count
    set lead [ds_mc_lead $buffer $mean]
    dict set leads $name $lead
    if {$pass > 0 && [dict exists $before $name]} {
      lassign [dict get $before $name] old_lead old_count
      if {$old_count != $count} {
        # Measured step: lead lost per cell added, kept within reason.
        set measured [expr {($old_lead - $lead) / double($count - $old_count)}]
        if {$measured > 5 && $measured < 40} {
          set step $measured
        }
      }
    }
    dict set before $name [list $lead $count]
    set miss [expr {$lead - $::ds_mc_lead}]
    if {abs($miss) <= $::ds_mc_tolerance} {
      continue
    }
    set new [expr {max(0, min($::ds_mc_most, $count + round($miss / $step)))}]
    if {$new != $count} {
      ds_mc_chain $name $new
      incr changed
    }
  }
  puts [format "macro_chains: pass %d, flops' mean %.1f ps at SS, step %.1f ps, leads %.1f to %.1f ps, %d chains changed" \
    $pass $mean $step [tcl::mathfunc::min {*}[dict values $leads]] [tcl::mathfunc::max {*}[dict values $leads]] $changed]
  if {!$changed} {
    break
  }
  global_connect
  ds_mc_update
}
set mean [ds_mc_flop_mean]
dict for {name entry} $::ds_mc_buffers {
  lassign $entry buffer tap count
  puts [format "macro_chains: %-22s lead %6.1f ps at SS, %d delay cells on %s" $name [ds_mc_lead $buffer $mean] \
    $count [$tap getName]]
}
