# CLOCK TREE OF THE CORE CLOCK
# The core clock's tree is built here from its sinks, level by level; the tree builder of the
# flow builds the ring clock alone. The leaf drivers are the clock gates, each driving its own
# flops, and one buffer for each group of ungated flops at the group's mean place. Each level
# above groups the drivers of the level below by place and count, with one buffer at the middle
# of each group's box, until one root is left. A buffer at the clock pin drives the root, so
# that the pin's driver sees one input and not the wire to the middle of the block. Every flop
# is the same number of cells from the pin, and a gate stands where an ungated flop's leaf
# buffer stands. The leaf balance (balance_leaves.tcl) evens out what the wires leave.
#
# A group is cut in two along the longer side of its box, each side with a whole number of full
# groups where the count allows, until each holds at most the level's count of loads and fits
# its span (half-perimeter, um). DS_TREE_LEVELS gives {count span} for the leaves of ungated
# flops and then for each level above; the last pair repeats until one root is left.
# DS_TREE_BUFFERS gives each level's buffer, from the leaves up, the last one repeating.

set ::ds_tree_clock $::env(DS_TREE_CLOCK)
set ::ds_tree_levels $::env(DS_TREE_LEVELS)
set ::ds_tree_pin_buffer BUFx24_ASAP7_75t_L
set ::ds_tree_buffers $::env(DS_TREE_BUFFERS)
set ::ds_tree_root $::env(DS_TREE_ROOT)
set ::ds_tree_macro_level $::env(DS_TREE_MACRO_LEVEL)
set ::ds_tree_macro_buffer BUFx16f_ASAP7_75t_L
# Clock gates are sized by the count of flops that they drive: {most count, cell}.
set ::ds_tree_gate_sizes {{6 ICGx5p33DC_ASAP7_75t_L} {12 ICGx6p67DC_ASAP7_75t_L} {1000000 ICGx8DC_ASAP7_75t_L}}

# items: list of {x y payload}, in database units; returns a list of groups.
proc ds_tree_split {items most span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $items]
  if {$count < 2 || ($count <= $most && $width + $height <= $span)} {
    return [list $items]
  }
  # The cut gives each side a whole number of full groups where the count allows.
  set groups [expr {max(2, ($count + $most - 1) / $most)}]
  set cut [expr {max(1, min($count - 1, round($count * double($groups / 2) / $groups)))}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  return [concat [ds_tree_split [lrange $sorted 0 [expr {$cut - 1}]] $most $span] \
    [ds_tree_split [lrange $sorted $cut end] $most $span]]
}

proc ds_tree_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer of MASTER named NAME whose input is left free, placed with its middle at (X, Y),
# driving a new clock net that joins the input pins LOADS. Returns the buffer's input pin.
proc ds_tree_buffer {name master x y loads} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block $master $name]
  if {$cell eq "NULL"} {
    error "clock_tree: $name could not be made"
  }
  $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set input "NULL"
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $input
}

proc ds_tree_mean {values} {
  return [expr {round([tcl::mathop::+ {*}$values] / double([llength $values]))}]
}

# The middle of the values' range: a buffer there has the shortest wire to its farthest load.
proc ds_tree_middle {values} {
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm $::ds_tree_clock]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "clock_tree: no clock pin $::ds_tree_clock"
}
set root_net [$port getNet]

# SINKS
# The clock pin's net reaches flops and clock gates only, once the macro clock pins are taken
# off (cts_pre.tcl); anything else stops the build.
set flops {}
set drivers {}
set gates 0
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    error "clock_tree: [[$iterm getInst] getName] drives $::ds_tree_clock"
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  lassign [ds_tree_center $inst] x y
  if {[string match ICG* $master]} {
    lappend drivers [list $x $y $iterm]
    incr gates
    # Size the gate by the flops that it drives.
    set count 0
    set output [$inst findITerm GCLK]
    if {[$output getNet] ne "NULL"} {
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          incr count
        }
      }
    }
    foreach size $::ds_tree_gate_sizes {
      lassign $size most cell
      if {$count <= $most} {
        if {$cell ne $master} {
          $inst swapMaster [$db findMaster $cell]
        }
        break
      }
    }
  } elseif {[[$inst getMaster] isSequential]} {
    lappend flops [list $x $y $iterm]
  } else {
    error "clock_tree: $::ds_tree_clock reaches [$inst getName] ($master), neither a flop nor a clock gate"
  }
}
if {![llength $flops] && ![llength $drivers]} {
  error "clock_tree: $::ds_tree_clock reaches no sink"
}

# LEAVES
lassign [lindex $::ds_tree_levels 0] most span
set groups [ds_tree_split $flops $most [expr {round($span * $dbu)}]]
set master [$db findMaster [lindex $::ds_tree_buffers 0]]
set index 0
foreach group $groups {
  set x [ds_tree_mean [lmap item $group {lindex $item 0}]]
  set y [ds_tree_mean [lmap item $group {lindex $item 1}]]
  set input [ds_tree_buffer ctree_${::ds_tree_clock}_leaf_$index $master $x $y [lmap item $group {lindex $item 2}]]
  lappend drivers [list $x $y $input]
  incr index
}
puts "clock_tree: $::ds_tree_clock [llength $flops] ungated flops on $index leaf buffers, $gates clock gates"

# MACRO CLOCK BUFFERS
# Each macro gets a buffer of its own at the middle of its clock pins, because each pin loads
# 25 fF. The buffers are loads of the buffers of level DS_TREE_MACRO_LEVEL, beside the level
# below, so that the macro pins arrive ahead of the flops, which are that many cells further
# down; macro_chains.tcl then sets the lead with delay cells ahead of each buffer.
set macros {}
foreach entry $::ds_macro_clocks {
  lassign $entry iterm old_net
  if {$old_net ne [$root_net getName]} {
    error "clock_tree: [[$iterm getInst] getName] was clocked from $old_net, not from $::ds_tree_clock"
  }
  dict lappend macros [[$iterm getInst] getName] $iterm
}
set macro_nodes {}
set index 0
set master [$db findMaster $::ds_tree_macro_buffer]
dict for {name pins} $macros {
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [ds_tree_center [$iterm getInst]] x y
    }
    lappend xs $x
    lappend ys $y
  }
  set x [ds_tree_mean $xs]
  set y [ds_tree_mean $ys]
  set input [ds_tree_buffer macro_clock_buffer_$index $master $x $y $pins]
  lappend macro_nodes [list $x $y $input]
  incr index
}
puts "clock_tree: [dict size $macros] macros on buffers of their own, joined at level $::ds_tree_macro_level"

# LEVELS ABOVE
set level 1
set nodes $drivers
while {1} {
  if {$level == $::ds_tree_macro_level} {
    lappend nodes {*}$macro_nodes
    set macro_nodes {}
  }
  set pair [lindex $::ds_tree_levels [expr {min($level, [llength $::ds_tree_levels] - 1)}]]
  lassign $pair most span
  if {[llength $nodes] <= $most} {
    break
  }
  set master [$db findMaster [lindex $::ds_tree_buffers [expr {min($level, [llength $::ds_tree_buffers] - 1)}]]]
  set groups [ds_tree_split $nodes $most [expr {round($span * $dbu)}]]
  set next {}
  set index 0
  foreach group $groups {
    set x [ds_tree_middle [lmap item $group {lindex $item 0}]]
    set y [ds_tree_middle [lmap item $group {lindex $item 1}]]
    set input [ds_tree_buffer ctree_${::ds_tree_clock}_l${level}_$index $master $x $y [lmap item $group {lindex $item 2}]]
    lappend next [list $x $y $input]
    incr index
  }
  puts "clock_tree: level $level, [llength $nodes] loads on $index buffers"
  set nodes $next
  incr level
}

if {[llength $macro_nodes]} {
  error "clock_tree: the tree has fewer than $::ds_tree_macro_level levels, the macros are not joined"
}

# ROOT AND PIN BUFFER
set x [ds_tree_middle [lmap item $nodes {lindex $item 0}]]
set y [ds_tree_middle [lmap item $nodes {lindex $item 1}]]
set input [ds_tree_buffer ctree_${::ds_tree_clock}_root [$db findMaster $::ds_tree_root] $x $y \
  [lmap item $nodes {lindex $item 2}]]
puts "clock_tree: root at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um drives [llength $nodes] loads"
set pin_box [$port getBBox]
set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set core [$block getCoreArea]
set px [expr {max([$core xMin] + 2 * $dbu, min([$core xMax] - 2 * $dbu, $px))}]
set py [expr {max([$core yMin] + 2 * $dbu, min([$core yMax] - 2 * $dbu, $py))}]
set pin_input [ds_tree_buffer ctree_${::ds_tree_clock}_pin [$db findMaster $::ds_tree_pin_buffer] $px $py [list $input]]
$pin_input connect $root_net
global_connect
# Every sink is the same number of cells from the pin, so one path tells the tree's polarity.
set inversions 0
set iterm [lindex $drivers 0 2]
while {1} {
  set net [$iterm getNet]
  if {$net eq $root_net} {
    break
  }
  set driver "NULL"
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [$candidate getInst]
    }
  }
  if {[string match INV* [[$driver getMaster] getName]]} {
    incr inversions
  }
  set iterm [$driver findITerm A]
}
if {$inversions % 2} {
  error "clock_tree: $inversions inverting levels, the tree would invert $::ds_tree_clock"
}
puts "clock_tree: $::ds_tree_clock tree of [expr {$level + 1}] levels from the pin buffer to the leaves,\
  $inversions of them inverting"
