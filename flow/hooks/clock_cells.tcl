# CLOCK TREE HELPERS
# Shared by the tree stage (balance_leaves.tcl), the global-route stage
# (balance_leaves.tcl, macro_lead.tcl) and the ECO stages (flow/eco_clock.tcl).

# The late rising arrival of the propagated clock at a pin, in ps: a dict of the clock and of
# each corner found (slow, fast).
proc ds_clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set found {}
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (slow|fast) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
      dict set found clock $clock
      dict set found $corner [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $found
}

# The same as {clock slow fast}, or {} where either corner is missing.
proc ds_clock_both {pin} {
  set found [ds_clock_arrival $pin]
  if {![dict exists $found slow] || ![dict exists $found fast]} {
    return {}
  }
  return [list [dict get $found clock] [dict get $found slow] [dict get $found fast]]
}

# COUNT delay cells of MASTER in a chain fed from the net DRIVER, placed at (X, Y) in database
# units and named NAME<INFIX>I, with nets NAME<INFIX>net_I, for I from FIRST. Returns the
# chain's last net, or DRIVER for an empty chain.
proc ds_delay_chain {name infix first count master x y driver} {
  set block [ord::get_db_block]
  for {set index $first} {$index < $first + $count} {incr index} {
    set cell [odb::dbInst_create $block $master ${name}${infix}$index]
    if {$cell eq "NULL"} {
      error "clock_cells: ${name}${infix}$index could not be made"
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}${infix}net_$index]
    $net setSigType CLOCK
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $driver
      }
    }
    set driver $net
  }
  return $driver
}
