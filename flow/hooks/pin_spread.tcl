# SPREADING OF WIRE-DENSE SQUARES
# The global placer spreads cells by area. The miss buffer's compare logic (XOR2, OA33, AND4 and
# AND5 cells, whose inputs are the request's line broadcast to every entry and each entry's own
# line) lands at the target area density, 43 to 50%, but with the most wire of the design over
# it: in the sixth pass's global route the guides of 930 to 980 nets crossed each of its 10 um
# squares on M2 against 250 for the median square, and the router left 1,136 of its last 1,259
# violations there (runs/sixth-full-pass.rst). Padding by master is not read by the global
# placer, and partial blockages only moved the cluster.
#
# This step runs on the placed design ahead of global routing and lowers the signal-pin density
# where the wire density is highest, by diffusion. The wire density is RUDY: each net's length
# estimate (half the perimeter of its pins' box) spread evenly over the box, summed over 10 um
# squares, in um of wire per um2. Each square above the limit asks for its pin density to fall
# by the square of the ratio of the 98th percentile to its wire density, since moving cells apart shortens
# the nets that end in the square but not those that pass through it; squares around it take
# cells up to a floor of pin density, and pass on what lies above it. Cells move down the gradient of the excess pin
# density, a fifth of a 5 um bin at most per step, and keep their order. Only combinational cells
# move, none on a clock net, within 20 um of a square above the limit; macros and hard blockages
# are walls. The legaliser places the moved cells afterwards.
#
# Settings, from the environment:
#   DS_SPREAD_PEAK   wire density limit, as a multiple of the 98th percentile of the 10 um
#                    squares' wire density (default 1.2)
#   DS_SPREAD_FLOOR  pin density that a square can take without passing cells on (default 10)
#   DS_SPREAD_STEPS  diffusion steps at most (default 300)

# RUDY over squares of side bin (dbu), into the array named by var, keyed "i,j" from the die's
# origin, in um of wire per um2.
proc ds_rudy {var bin} {
  upvar 1 $var rudy
  array unset rudy
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $points] < 4} {
      continue
    }
    set x0 [lindex $points 0]
    set x1 $x0
    set y0 [lindex $points 1]
    set y1 $y0
    foreach {x y} $points {
      if {$x < $x0} {set x0 $x}
      if {$x > $x1} {set x1 $x}
      if {$y < $y0} {set y0 $y}
      if {$y > $y1} {set y1 $y}
    }
    # A box is at least 1 um a side.
    set w [expr {max($x1 - $x0, $dbu)}]
    set h [expr {max($y1 - $y0, $dbu)}]
    set x0 [expr {($x0 + $x1 - $w) / 2}]
    set y0 [expr {($y0 + $y1 - $h) / 2}]
    set x1 [expr {$x0 + $w}]
    set y1 [expr {$y0 + $h}]
    set per_area [expr {double($w + $h) / ($w * $h) / $dbu}]
    for {set i [expr {int($x0 / $bin)}]} {$i <= int(($x1 - 1) / $bin)} {incr i} {
      set ox [expr {min($x1, ($i + 1) * $bin) - max($x0, $i * $bin)}]
      for {set j [expr {int($y0 / $bin)}]} {$j <= int(($y1 - 1) / $bin)} {incr j} {
        set oy [expr {min($y1, ($j + 1) * $bin) - max($y0, $j * $bin)}]
        if {$ox > 0 && $oy > 0} {
          set key $i,$j
          if {![info exists rudy($key)]} {
            set rudy($key) 0.0
          }
          set rudy($key) [expr {$rudy($key) + $per_area * $ox * $oy}]
        }
      }
    }
  }
  set area [expr {double($bin) / $dbu * $bin / $dbu}]
  foreach key [array names rudy] {
    set rudy($key) [expr {$rudy($key) / $area}]
  }
}

# Squares of the RUDY array above limit, densest first, as a list of {key rudy}.
proc ds_rudy_over {var limit} {
  upvar 1 $var rudy
  set over {}
  foreach key [array names rudy] {
    if {$rudy($key) > $limit} {
      lappend over [list $key $rudy($key)]
    }
  }
  return [lsort -real -decreasing -index 1 $over]
}

proc ds_rudy_summary {var limit} {
  upvar 1 $var rudy
  set values {}
  foreach key [array names rudy] {
    lappend values $rudy($key)
  }
  set values [lsort -real $values]
  set n [llength $values]
  if {!$n} {
    error "pin_spread: no wire density measured"
  }
  set over [ds_rudy_over rudy $limit]
  set top {}
  foreach entry [lrange $over 0 5] {
    lassign $entry key value
    lassign [split $key ,] i j
    lappend top [format "(%d, %d) %.1f" [expr {$i * 10}] [expr {$j * 10}] $value]
  }
  return [format "wire density median %.1f, 98th percentile %.1f, %d squares above %.1f um/um2: %s" \
    [lindex $values [expr {$n / 2}]] [lindex $values [expr {int($n * 0.98)}]] [llength $over] $limit \
    [join $top "; "]]
}

proc ds_pin_spread {} {
  set ratio_over_p98 [expr {[info exists ::env(DS_SPREAD_PEAK)] ? double($::env(DS_SPREAD_PEAK)) : 1.2}]
  set floor [expr {[info exists ::env(DS_SPREAD_FLOOR)] ? double($::env(DS_SPREAD_FLOOR)) : 10.0}]
  set steps [expr {[info exists ::env(DS_SPREAD_STEPS)] ? int($::env(DS_SPREAD_STEPS)) : 300}]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set square [expr {10 * $dbu}]
  set bin [expr {5 * $dbu}]
  set reach 2
  set um2 [expr {double($dbu) * $dbu}]

  set walls {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend walls [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      lappend walls [$blockage getBBox]
    }
  }

  ds_rudy rudy $square
  set values {}
  foreach key [array names rudy] {
    lappend values $rudy($key)
  }
  set values [lsort -real $values]
  set p98 [lindex $values [expr {int([llength $values] * 0.98)}]]
  set limit [expr {$ratio_over_p98 * $p98}]
  puts "pin_spread: before, [ds_rudy_summary rudy $limit]"
  # Squares beside a macro are left out: their cells can only move along the channel, which
  # in a trial piled them up at the channel's end.
  set over {}
  foreach entry [ds_rudy_over rudy $limit] {
    lassign [split [lindex $entry 0] ,] i j
    set blocked 0.0
    foreach box $walls {
      set ox [expr {min([$box xMax], ($i + 1) * $square) - max([$box xMin], $i * $square)}]
      set oy [expr {min([$box yMax], ($j + 1) * $square) - max([$box yMin], $j * $square)}]
      if {$ox > 0 && $oy > 0} {
        set blocked [expr {$blocked + double($ox) * $oy}]
      }
    }
    if {$blocked < 0.1 * $square * $square} {
      lappend over $entry
    }
  }
  if {![llength $over]} {
    puts "pin_spread: no square away from the macros above the limit, nothing moved"
    return
  }

  # Window: the squares above the limit and those within reach of them, in 5 um bins.
  array set ratio {}
  array set window {}
  foreach entry $over {
    lassign $entry key value
    lassign [split $key ,] i j
    foreach di {0 1} {
      foreach dj {0 1} {
        set ratio([expr {2 * $i + $di}],[expr {2 * $j + $dj}]) [expr {($p98 / $value) ** 2}]
      }
    }
    for {set a [expr {2 * ($i - $reach)}]} {$a < 2 * ($i + $reach + 1)} {incr a} {
      for {set b [expr {2 * ($j - $reach)}]} {$b < 2 * ($j + $reach + 1)} {incr b} {
        set window($a,$b) 1
      }
    }
  }

  # Free area of each window bin: the bin within the core, less macros and hard blockages.
  foreach key [array names window] {
    lassign [split $key ,] a b
    set bx0 [expr {max($a * $bin, [$core xMin])}]
    set by0 [expr {max($b * $bin, [$core yMin])}]
    set bx1 [expr {min(($a + 1) * $bin, [$core xMax])}]
    set by1 [expr {min(($b + 1) * $bin, [$core yMax])}]
    set free($key) [expr {$bx1 > $bx0 && $by1 > $by0 ? double($bx1 - $bx0) * ($by1 - $by0) : 0.0}]
  }
  foreach box $walls {
    for {set a [expr {[$box xMin] / $bin}]} {$a <= [$box xMax] / $bin} {incr a} {
      for {set b [expr {[$box yMin] / $bin}]} {$b <= [$box yMax] / $bin} {incr b} {
        if {[info exists free($a,$b)]} {
          set ox [expr {min([$box xMax], ($a + 1) * $bin) - max([$box xMin], $a * $bin)}]
          set oy [expr {min([$box yMax], ($b + 1) * $bin) - max([$box yMin], $b * $bin)}]
          if {$ox > 0 && $oy > 0} {
            set free($a,$b) [expr {max(0.0, $free($a,$b) - double($ox) * $oy)}]
          }
        }
      }
    }
  }
  # A bin with less than a tenth of its area free is a wall.
  foreach key [array names free] {
    if {$free($key) < 0.1 * $bin * $bin} {
      set free($key) 0.0
    }
  }

  # Cells of the window: fixed pins (cells that stay) and movable ones.
  foreach key [array names window] {
    set fixed($key) 0
  }
  set cells {}
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set key [expr {int($x / $bin)}],[expr {int($y / $bin)}]
    if {![info exists window($key)]} {
      continue
    }
    set pins 0
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set type [$net getSigType]
      if {$type eq "CLOCK"} {
        set clocked 1
      }
      if {$type ni {POWER GROUND}} {
        incr pins
      }
    }
    if {$clocked || [$master isSequential] || [$inst isFixed] || [$master getType] ne "CORE" || !$pins} {
      incr fixed($key) $pins
      continue
    }
    lappend cells [list $inst $pins $x $y [$box getDX] [$box getDY]]
    lappend xs $x
    lappend ys $y
  }

  # Pin density of each window bin for the cells at xs, ys, in pins per um2 of free area.
  proc ds_bin_density {bin um2 cells xs ys fixed_var free_var rho_var} {
    upvar 1 $fixed_var fixed $free_var free $rho_var rho
    array set pins [array get fixed]
    foreach cell $cells x $xs y $ys {
      set key [expr {int($x / $bin)}],[expr {int($y / $bin)}]
      if {[info exists pins($key)]} {
        incr pins($key) [lindex $cell 1]
      }
    }
    foreach key [array names pins] {
      set rho($key) [expr {$free($key) > 0 ? $pins($key) / ($free($key) / $um2) : -1}]
    }
  }
  ds_bin_density $bin $um2 $cells $xs $ys fixed free rho0
  foreach key [array names rho0] {
    if {$rho0($key) < 0} {
      set target($key) -1
    } elseif {[info exists ratio($key)]} {
      set target($key) [expr {$rho0($key) * $ratio($key)}]
    } else {
      set target($key) [expr {max($rho0($key), $floor)}]
    }
  }

  set max_step [expr {0.3 * $bin}]
  for {set step 0} {$step < $steps} {incr step} {
    ds_bin_density $bin $um2 $cells $xs $ys fixed free rho
    set excess_total 0.0
    foreach key [array names rho] {
      set excess($key) [expr {$rho($key) < 0 ? -1 : max(0.0, $rho($key) - $target($key))}]
      if {$excess($key) > 0} {
        set excess_total [expr {$excess_total + $excess($key) * $free($key) / $um2}]
      }
    }
    if {$step == 0} {
      set excess_start $excess_total
      puts [format "pin_spread: %d squares above the limit, %d movable cells, %.0f pins in excess" \
        [llength $over] [llength $cells] $excess_total]
    }
    if {$excess_total < 0.02 * $excess_start} {
      break
    }
    # Velocity at each bin's centre: the excess's gradient over the density, in bins per step.
    foreach key [array names rho] {
      lassign [split $key ,] a b
      set e $excess($key)
      if {$e < 0} {
        set vx($key) 0.0
        set vy($key) 0.0
        continue
      }
      foreach {name da db} {l -1 0 r 1 0 d 0 -1 u 0 1} {
        set n [expr {$a + $da}],[expr {$b + $db}]
        set side($name) [expr {[info exists excess($n)] && $excess($n) >= 0 ? $excess($n) : $e}]
      }
      set density [expr {max($rho($key), 1.0)}]
      set vx($key) [expr {-($side(r) - $side(l)) / (2.0 * $density)}]
      set vy($key) [expr {-($side(u) - $side(d)) / (2.0 * $density)}]
    }
    set nxs {}
    set nys {}
    foreach x $xs y $ys {
      set fx [expr {$x / double($bin) - 0.5}]
      set fy [expr {$y / double($bin) - 0.5}]
      set a0 [expr {int(floor($fx))}]
      set b0 [expr {int(floor($fy))}]
      set ax [expr {$fx - $a0}]
      set ay [expr {$fy - $b0}]
      set vxs 0.0
      set vys 0.0
      foreach {da db w} [list 0 0 [expr {(1 - $ax) * (1 - $ay)}] 1 0 [expr {$ax * (1 - $ay)}] \
                            0 1 [expr {(1 - $ax) * $ay}] 1 1 [expr {$ax * $ay}]] {
        set n [expr {$a0 + $da}],[expr {$b0 + $db}]
        if {[info exists vx($n)]} {
          set vxs [expr {$vxs + $w * $vx($n)}]
          set vys [expr {$vys + $w * $vy($n)}]
        }
      }
      set nx [expr {$x + max(-$max_step, min($max_step, $vxs * $bin))}]
      set ny [expr {$y + max(-$max_step, min($max_step, $vys * $bin))}]
      set n [expr {int($nx / $bin)}],[expr {int($ny / $bin)}]
      # A cell does not leave the core or enter a wall; it may leave the window, and stays there.
      if {$nx > [$core xMin] && $nx < [$core xMax] && $ny > [$core yMin] && $ny < [$core yMax] \
            && (![info exists free($n)] || $free($n) > 0)} {
        set x $nx
        set y $ny
      }
      lappend nxs $x
      lappend nys $y
    }
    set xs $nxs
    set ys $nys
  }
  set moved 0
  set total 0.0
  set far 0.0
  foreach cell $cells x $xs y $ys {
    lassign $cell inst pins cx cy w h
    set d [expr {hypot($x - $cx, $y - $cy)}]
    if {$d > 0.01 * $dbu} {
      $inst setLocation [expr {int(round($x - $w / 2.0))}] [expr {int(round($y - $h / 2.0))}]
      incr moved
      set total [expr {$total + $d}]
      set far [expr {max($far, $d)}]
    }
  }
  puts [format "pin_spread: %d steps, excess %.0f of %.0f pins left; %d cells moved, mean %.2f um, largest %.2f um" \
    $step $excess_total $excess_start $moved [expr {$moved ? $total / $moved / $dbu : 0.0}] [expr {$far / $dbu}]]
  ds_rudy rudy $square
  puts "pin_spread: after, [ds_rudy_summary rudy $limit]"
}
