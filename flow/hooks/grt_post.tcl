# LEAF BALANCE ON THE ROUTES
# On the second pass's routed block the flops of one leaf net lay within 2 ps of each other,
# but the leaf nets spread from 407 to 586 ps at SS, against 436 to 507 on the placement
# estimate that the tree was built on (runs/clock-tree-study.rst). The chains are corrected
# here with the global routes' parasitics. Timing is repaired afterwards in a session of its
# own (flow/grt_repair.tcl): repair in this session, after the balance's edits, stopped with
# EST-0104 (runs/fifth-full-pass.rst).
global_route -start_incremental

# MACRO TAPS OFF THE LEAF CHAINS
# The tree stage may hang a macro clock buffer, or the first of its delay cells, on a net
# inside a leaf's or a gate's chain of delay cells, since those are plain buffers of the
# ungated tree. The balance below builds each chain anew and removes its nets, which left
# macro_clock_buffer_6 without a clock in the eighth pass's first try of this stage. Such a
# load moves to the chain's source net first; the lead is corrected after the balance.
set block [ord::get_db_block]
set moved_taps 0
foreach inst [$block getInsts] {
  if {![regexp {^macro_clock_buffer_\d+(_delay_0)?$} [$inst getName]]} {
    continue
  }
  if {![regexp {_delay_0$} [$inst getName]] && [$block findInst [$inst getName]_delay_0] ne "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set source $net
    while {[regexp {^(.*)_leaf_delay_net_\d+$} [$source getName] -> leaf]} {
      set head [$block findInst ${leaf}_leaf_delay_0]
      if {$head eq "NULL"} {
        error "grt_post: [$inst getName] hangs on [$net getName], whose chain has no first cell"
      }
      set source "NULL"
      foreach head_iterm [$head getITerms] {
        if {[$head_iterm isInputSignal]} {
          set source [$head_iterm getNet]
        }
      }
      if {$source eq "NULL"} {
        error "grt_post: the chain of [$net getName] has no source net"
      }
    }
    if {$source eq $net} {
      continue
    }
    $iterm disconnect
    $iterm connect $source
    incr moved_taps
  }
}
puts "grt_post: $moved_taps macro clock taps moved off leaf chains to their source nets"

set ::ds_leaf_estimate global_routing
source [file join [file dirname [info script]] balance_leaves.tcl]
source [file join [file dirname [info script]] macro_lead.tcl]
global_route -end_incremental
