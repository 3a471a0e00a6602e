# V1 CORNER BLOCKAGES
# The kit's deck wants two V1 cuts that do not face each other (no overlap in either direction)
# at least 23 nm apart corner to corner where both have an M2 end-cap (V1.S.2), 27 nm where one
# has (V1.S.4) and 30 nm where neither has (V1.S.3). The technology LEF gives the router one cut
# spacing, 18 nm, so the router may drop a V1 on a pin's M1 diagonally beside a V1 that the
# cell itself holds. On the first routed block with the flow's own clock tree the deck found six
# such pairs over the whole die, all of one kind: a router V1 on the short M1 stub at either end
# of a DC clock gate's CLK pin, 4 nm beside and 18 nm above the pin's own V1, 18.4 nm corner to
# corner (runs/core-clock-tree.rst).
#
# Before each detailed route, every placed cell whose master holds a V1 gets a V1 routing
# blockage on each part of a signal pin's M1 that lies diagonally within 23 nm of one of those
# V1s (outside both of its bands, where the router's 18 nm already holds the deck's spacing of
# facing cuts). The router keeps its 18 nm from the blockage, so no router V1 comes within the
# deck's corner spacing of a cell's own V1. The blockages are removed before the final database
# is written (final_pre.tcl). A pin keeps its access points elsewhere on its shapes.

set ::ds_via_corner_reach 0.023  ;# um, the largest corner spacing that the router can break here

# The master's V1 shapes and its signal pins' M1 shapes, in the master's own units.
proc ds_via_corner_zones {master reach} {
  set v1s {}
  set m1s {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        switch -- [$layer getName] {
          V1 { lappend v1s $rect }
          M1 { lappend m1s $rect }
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "V1"} {
      lappend v1s [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set zones {}
  foreach v $v1s {
    lassign $v x0 y0 x1 y1
    set quadrants [list \
      [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] $x0 $y0] \
      [list $x1 [expr {$y0 - $reach}] [expr {$x1 + $reach}] $y0] \
      [list [expr {$x0 - $reach}] $y1 $x0 [expr {$y1 + $reach}]] \
      [list $x1 $y1 [expr {$x1 + $reach}] [expr {$y1 + $reach}]]]
    foreach m $m1s {
      foreach q $quadrants {
        set zx0 [expr {max([lindex $q 0], [lindex $m 0])}]
        set zy0 [expr {max([lindex $q 1], [lindex $m 1])}]
        set zx1 [expr {min([lindex $q 2], [lindex $m 2])}]
        set zy1 [expr {min([lindex $q 3], [lindex $m 3])}]
        if {$zx1 > $zx0 && $zy1 > $zy0} {
          lappend zones [list $zx0 $zy0 $zx1 $zy1]
        }
      }
    }
  }
  return [lsort -unique $zones]
}

# Removes the V1 blockages of an earlier call; returns how many there were.
proc ds_via_corner_clear {} {
  set block [ord::get_db_block]
  set removed 0
  foreach obstruction [$block getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "V1"} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  return $removed
}

proc ds_via_corner_blockages {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set v1 [$tech findLayer V1]
  if {$v1 eq "NULL"} {
    error "via_corners: the technology has no layer V1"
  }
  set reach [expr {round($::ds_via_corner_reach * [$block getDbUnitsPerMicron])}]
  set removed [ds_via_corner_clear]
  set zones_of {}
  set count 0
  set cells 0
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set name [$master getName]
    if {![dict exists $zones_of $name]} {
      dict set zones_of $name [ds_via_corner_zones $master $reach]
    }
    set zones [dict get $zones_of $name]
    if {![llength $zones]} {
      continue
    }
    incr cells
    dict incr masters $name
    set box [$inst getBBox]
    set bx0 [$box xMin]
    set by0 [$box yMin]
    set bx1 [$box xMax]
    set by1 [$box yMax]
    set orient [$inst getOrient]
    foreach zone $zones {
      lassign $zone x0 y0 x1 y1
      switch -- $orient {
        R0 { set r [list [expr {$bx0 + $x0}] [expr {$by0 + $y0}] [expr {$bx0 + $x1}] [expr {$by0 + $y1}]] }
        MX { set r [list [expr {$bx0 + $x0}] [expr {$by1 - $y1}] [expr {$bx0 + $x1}] [expr {$by1 - $y0}]] }
        MY { set r [list [expr {$bx1 - $x1}] [expr {$by0 + $y0}] [expr {$bx1 - $x0}] [expr {$by0 + $y1}]] }
        R180 { set r [list [expr {$bx1 - $x1}] [expr {$by1 - $y1}] [expr {$bx1 - $x0}] [expr {$by1 - $y0}]] }
        default { error "via_corners: [$inst getName] has orientation $orient" }
      }
      if {[odb::dbObstruction_create $block $v1 {*}$r] eq "NULL"} {
        error "via_corners: no blockage made at $r for [$inst getName]"
      }
      incr count
    }
  }
  set summary [join [lmap {name n} [lsort -stride 2 -integer -index 1 -decreasing $masters] {format "%s %d" $name $n}] ", "]
  puts "via_corners: $removed blockages of an earlier call removed; $count V1 blockages made on $cells cells ($summary)"
}
