# WIDE TREE NETS
# The tree builder leaves some nets of its upper levels spread over 100 um, with one buffer
# driving up to 22 leaf buffers (the south-east mesh strip, runs/clock-tree-study.rst). Their
# far loads then see most of the net's wire and pin load through one long wire. Each tree net
# whose loads spread wider than DS_CLOCK_NET_SPAN um (half-perimeter) gets one buffer for each
# group of its loads farther than DS_CLOCK_NET_SPAN / 2 from the driver, at the group's centre.
set ::ds_net_span $::env(DS_CLOCK_NET_SPAN)
set ::ds_split_buffer BUFx12f_ASAP7_75t_L

proc ds_split_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ds_split_groups {loads limit} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $limit || [llength $loads] < 2} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set count [llength $sorted]
  set cut [expr {$count / 2}]
  set widest -1
  for {set index [expr {max(1, $count / 10)}]} {$index < min($count - 1, $count - $count / 10)} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  return [concat [ds_split_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [ds_split_groups [lrange $sorted $cut end] $limit]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {round($::ds_net_span * $dbu)}]
set master [[ord::get_db] findMaster $::ds_split_buffer]
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [string match clknet_* [$net getName]]} {
    lappend nets $net
  }
}
set nets [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $nets]
set split 0
set added 0
foreach net $nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list {*}[ds_split_center [$iterm getInst]] $iterm]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $loads] < 2} {
    continue
  }
  lassign [ds_split_center $driver] driver_x driver_y
  set all [concat $loads [list [list $driver_x $driver_y {}]]]
  set xs [lmap load $all {lindex $load 0}]
  set ys [lmap load $all {lindex $load 1}]
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $limit} {
    continue
  }
  set index 0
  foreach group [ds_split_groups $loads [expr {$limit / 2}]] {
    set xs [lmap load $group {lindex $load 0}]
    set ys [lmap load $group {lindex $load 1}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $limit / 2 || [llength $group] < 2} {
      continue
    }
    set buffer [odb::dbInst_create $block $master "[$net getName]_split_$index"]
    set output [odb::dbNet_create $block "[$net getName]_split_net_$index"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    incr added
    incr index
  }
  if {$index} {
    incr split
  }
}
global_connect
puts "split_clock_nets: $split tree nets wider than $::ds_net_span um, $added buffers added"
