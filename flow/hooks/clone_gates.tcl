# CLOCK GATE COPIES
# A clock gate whose loads spread wider than DS_GATE_SPAN um (half-perimeter), or that drives
# more than DS_GATE_SINKS loads, is copied, one copy for each group of its loads, at the
# group's centre. The copies share the gate's clock, enable and test enable. Each copy drives
# its flops directly as a leaf of the core clock's tree (clock_tree.tcl), so a group must be
# small enough for one gate to drive. Groups are cut at the widest gap along the longer side
# of their box, in the middle four fifths of the loads, until each fits the span and count.
set ::ds_gate_span $::env(DS_GATE_SPAN)
set ::ds_gate_sinks $::env(DS_GATE_SINKS)

proc ds_load_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# loads: list of {x y iterm}; returns a list of groups
proc ds_split_loads {loads limit} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < 2 || ($width + $height <= $limit && [llength $loads] <= $::ds_gate_sinks)} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set count [llength $sorted]
  set first [expr {max(1, $count / 10)}]
  set last [expr {min($count - 1, $count - $count / 10)}]
  set cut [expr {$count / 2}]
  set widest -1
  for {set index $first} {$index < $last} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  return [concat [ds_split_loads [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [ds_split_loads [lrange $sorted $cut end] $limit]]
}

set block [ord::get_db_block]
set limit [expr {round($::ds_gate_span * [$block getDbUnitsPerMicron])}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
set copied 0
set copies 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list {*}[ds_load_center $iterm] $iterm]
    }
  }
  if {[llength $loads] < 2} {
    continue
  }
  set groups [ds_split_loads $loads $limit]
  if {[llength $groups] < 2} {
    continue
  }
  incr copied
  set inputs {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set index 0
  foreach group $groups {
    set xs [lmap load $group {lindex $load 0}]
    set ys [lmap load $group {lindex $load 1}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$index"]
      set copy_net [odb::dbNet_create $block "[$net getName]_copy_net_$index"]
      $copy_net setSigType CLOCK
      foreach {pin input_net} $inputs {
        [$copy findITerm $pin] connect $input_net
      }
      [$copy findITerm GCLK] connect $copy_net
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr copies
    }
    set master [$copy getMaster]
    $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    incr index
  }
}
global_connect
puts "clone_gates: $copied of [llength $gates] clock gates spread wider than $::ds_gate_span um or drive more than $::ds_gate_sinks loads, $copies copies added"
detailed_placement
check_placement
