# Read without Liberty, as in scan_swap.tcl, for the same speed, from DS_SCAN_ODB and written
# back to it. The tree stage sources this script in its own session instead, with
# ::ds_scan_in_session set: the chains are then stitched again on the database loaded there, and
# nothing is read or written but the chain list (::ds_scan_report).
#
# ORDER
# ::ds_scan_order (or DS_SCAN_ORDER) chooses the order within a chain's band: "serpentine"
# (the default) through the flops' placed positions, or "leaf", which keeps the flops of each
# clock net together. Once the tree is built, that net is the flop's leaf: a hop between two
# leaves fails hold at FF by their skew and the derate of the clock paths that they do not
# share, and the serpentine made 11,837 of 17,312 hops cross leaves in the seventh pass, against
# 3,665 by leaf on the same positions (runs/seventh-full-pass.rst).
unset -nocomplain ::root_cache
if {[info exists ::ds_scan_in_session] && $::ds_scan_in_session} {
  set in_session 1
} else {
  set in_session 0
  read_db $::env(DS_SCAN_ODB)
}
set block [ord::get_db_block]
if {[info exists ::ds_scan_order]} {
  set scan_order $::ds_scan_order
} elseif {[info exists ::env(DS_SCAN_ORDER)] && $::env(DS_SCAN_ORDER) ne ""} {
  set scan_order $::env(DS_SCAN_ORDER)
} else {
  set scan_order serpentine
}
if {$scan_order ni {serpentine leaf}} {
  error "scan_stitch: unknown order '$scan_order'"
}

proc fail {message} {
  error "scan_stitch: $message"
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)[^_]*_ASAP7_75t_} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] > 1} {
    fail "net [$net getName] has [llength $drivers] drivers"
  }
  if {[llength $drivers] == 0} {
    return [list none {}]
  }
  return [list pin [lindex $drivers 0]]
}

# First driver behind a net that is no buffer, and for clocks no clock gate
proc root_of {net through_gates} {
  global root_cache
  set key "[$net getName] $through_gates"
  if {[info exists root_cache($key)]} {
    return $root_cache($key)
  }
  for {set depth 0} {$depth < 64} {incr depth} {
    set root [driver_of $net]
    lassign $root kind driver
    if {$kind ne "pin"} {
      break
    }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set input [[$inst findITerm A] getNet]
    } elseif {$through_gates && [string match ICG* [[$inst getMaster] getName]]} {
      set input [[$inst findITerm CLK] getNet]
    } else {
      break
    }
    if {$input eq "NULL"} {
      set root [list none {}]
      break
    }
    set net $input
  }
  set root_cache($key) $root
  return $root
}

proc source_port {net through_gates} {
  lassign [root_of $net $through_gates] kind driver
  return [expr {$kind eq "port" ? $driver : ""}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order of units within one band: columns from west to east, alternately
# north to south and back. Columns as wide as the mean spacing of the band's flops gave the
# shortest SI wire on the placed design: 28.9 mm, against 33.1 at 1.7 times that width.
proc serpentine {units} {
  set xs {}
  set ys {}
  foreach unit $units {
    lassign [dict get $unit center] x y
    lappend xs $x
    lappend ys $y
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_min)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set columns [expr {max(1, int(round(sqrt([llength $units] * $width / double($height)))))}]

  set keyed {}
  foreach unit $units {
    lassign [dict get $unit center] x y
    set column [expr {min($columns - 1, ($x - $x_min) * $columns / $width)}]
    set along [expr {$column % 2 ? $y : -$y}]
    lappend keyed [list $column $along $x [dict get $unit name] $unit]
  }
  set keyed [lsort -index 3 $keyed]
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set ordered {}
  foreach entry $keyed {
    lappend ordered [lindex $entry 4]
  }
  return $ordered
}

# Order of a band by clock net: the units of each net in a serpentine of their own, and the nets
# in a serpentine of their centres. A unit's net is that of its first flop's clock pin.
proc by_clock_net {units} {
  set groups [dict create]
  foreach unit $units {
    set inst [lindex [dict get $unit flops] 0]
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $unit
  }
  set placed_groups {}
  dict for {net members} $groups {
    set x 0
    set y 0
    foreach unit $members {
      lassign [dict get $unit center] ux uy
      incr x $ux
      incr y $uy
    }
    set count [llength $members]
    lappend placed_groups [dict create name $net center [list [expr {$x / $count}] [expr {$y / $count}]] \
      members [expr {$count > 1 ? [serpentine $members] : $members}]]
  }
  set ordered {}
  foreach group [serpentine $placed_groups] {
    lappend ordered {*}[dict get $group members]
  }
  return $ordered
}

proc band_order {order units} {
  return [expr {$order eq "leaf" ? [by_clock_net $units] : [serpentine $units]}]
}

# SCAN FLOPS AND CLOCK GATES
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
  fail "the design has no connected scan_en port"
}

set flops {}
set plain {}
set gates 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  } elseif {[string match ICG* $master_name]} {
    set enable_net [[$inst findITerm SE] getNet]
    if {$enable_net eq "NULL" || [source_port $enable_net 0] ne "scan_en"} {
      fail "clock gate [$inst getName] has its SE off scan_en"
    }
    incr gates
  }
}
if {[llength $plain]} {
  fail "[llength $plain] flops are no scan flops: [lrange $plain 0 9]"
}
if {[llength $flops] == 0} {
  fail "the design has no scan flop"
}

set domain_flops [dict create core_clk {} ring_clk {}]
set untraced {}
foreach inst $flops {
  set name [$inst getName]
  foreach pin {CLK SE QN} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      fail "scan flop $name has no net on $pin"
    }
  }
  if {[source_port [[$inst findITerm SE] getNet] 0] ne "scan_en"} {
    fail "scan flop $name has its SE off scan_en"
  }
  set clock [source_port [[$inst findITerm CLK] getNet] 1]
  if {![dict exists $domain_flops $clock]} {
    lappend untraced "$name ([expr {$clock eq "" ? "no port" : $clock}])"
    continue
  }
  dict lappend domain_flops $clock $inst
  set domain_of($name) $clock
}
if {[llength $untraced]} {
  fail "[llength $untraced] scan flops lead to neither core_clk nor ring_clk: [lrange $untraced 0 9]"
}

# SYNCHRONISER PAIRS
# A ds_sync first stage is followed in its chain by its own second stage. Its output then
# reaches no other flop and no port in shift, so no chain ends on a first stage.
set second_of [dict create]
foreach inst $flops {
  set name [$inst getName]
  if {![regexp {^(.+/gen_bit\\?\[[0-9]+\\?\]\.)u_first$} $name -> prefix]} {
    continue
  }
  set second [$block findInst ${prefix}u_second]
  if {$second eq "NULL" || ![string match SDFH* [[$second getMaster] getName]]} {
    fail "synchroniser stage $name has no scan flop ${prefix}u_second"
  }
  if {[[$second findITerm D] getNet] ne [[$inst findITerm QN] getNet]} {
    fail "synchroniser stage $name does not drive the D of its second stage"
  }
  if {$domain_of($name) ne $domain_of([$second getName])} {
    fail "synchroniser stages $name and [$second getName] are on different clocks"
  }
  dict set second_of $name $second
}
foreach module_inst [$block getModInsts] {
  if {[string match {*ds_sync*} [[$module_inst getMaster] getName]]} {
    set path [$module_inst getHierarchicalName]
    set found 0
    dict for {first second} $second_of {
      if {[string first "$path/" $first] == 0} {
        set found 1
        break
      }
    }
    if {!$found} {
      fail "no first stage was found in synchroniser $path"
    }
  }
}

# UNITS
# A unit is a single flop or a synchroniser pair, placed at its first flop's center.
set paired {}
dict for {first second} $second_of {
  lappend paired [$second getName]
}
set units_of [dict create core_clk {} ring_clk {}]
dict for {clock members} $domain_flops {
  foreach inst $members {
    set name [$inst getName]
    if {$name in $paired} {
      continue
    }
    set chain_part [list $inst]
    if {[dict exists $second_of $name]} {
      lappend chain_part [dict get $second_of $name]
    }
    dict lappend units_of $clock [dict create name $name center [center $inst] flops $chain_part]
  }
}

# CHAINS
# Core units go into horizontal bands of equal flop count from north to south, one band a chain.
# The ring_clk flops form the last chain.
set core_chains 15
set ring_chain 15
set core_units {}
foreach unit [dict get $units_of core_clk] {
  lassign [dict get $unit center] x y
  lappend core_units [list [expr {-$y}] $x [dict get $unit name] $unit]
}
set core_units [lsort -index 2 $core_units]
set core_units [lsort -integer -index 1 $core_units]
set core_units [lsort -integer -index 0 $core_units]
set core_count [llength [dict get $domain_flops core_clk]]
if {$core_count < $core_chains} {
  fail "only $core_count core_clk flops for $core_chains chains"
}

set bands {}
set band {}
set band_index 0
set placed 0
foreach entry $core_units {
  set unit [lindex $entry 3]
  set target [expr {($band_index + 1) * $core_count / $core_chains}]
  if {$placed >= $target && $band_index < $core_chains - 1} {
    lappend bands $band
    set band {}
    incr band_index
  }
  lappend band $unit
  incr placed [llength [dict get $unit flops]]
}
lappend bands $band
if {[llength $bands] != $core_chains} {
  fail "[llength $bands] core bands for $core_chains chains"
}

set chains {}
foreach band $bands {
  lappend chains [band_order $scan_order $band]
}
if {[llength [dict get $units_of ring_clk]] == 0} {
  fail "the design has no ring_clk scan flop"
}
lappend chains [band_order $scan_order [dict get $units_of ring_clk]]

set chain_flops {}
foreach chain $chains {
  set members {}
  foreach unit $chain {
    lappend members {*}[dict get $unit flops]
  }
  lappend chain_flops $members
}

# OLD SCAN WIRING
# An SI pin hangs on a scan flop's QN net, maybe behind buffers from repair, or on scan_in.
# Buffers left without a load are removed. Any other driver fails the run.
set freed {}
foreach inst $flops {
  set si [$inst findITerm SI]
  set net [$si getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [root_of $net 0] kind driver
  if {$kind eq "pin"} {
    set ok [expr {[string match SDFH* [[[$driver getInst] getMaster] getName]] && [[$driver getMTerm] getName] eq "QN"}]
    set driver [[$driver getInst] getName]
  } else {
    set ok [expr {$kind eq "port" && [string match scan_in* $driver]}]
  }
  if {!$ok} {
    fail "SI of [$inst getName] is driven by [expr {$kind eq "none" ? "nothing" : $driver}]"
  }
  $si disconnect
  lappend freed [$net getName]
}

set removed 0
foreach name [lsort -unique $freed] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    lassign [driver_of $net] kind driver
    if {$kind ne "pin" || ![is_buffer [$driver getInst]] || [llength [$net getITerms]] > 1} {
      break
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}

# SCAN PORTS
# A chain starts on the net behind scan_in's port buffers, and ends on the input of the
# buffers before scan_out. The tie cell that held scan_out low is removed.
# Each flop's QN feeds the next SI with no inverter, so every flop inverts the shifted data.
proc scan_in_source {block index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    fail "the design has no port scan_in\[$index\]"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $net
  }
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    if {$net eq "NULL"} {
      fail "a buffer after scan_in\[$index\] has no output net"
    }
  }
}

proc scan_out_sink {block index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL"} {
    fail "the design has no port scan_out\[$index\]"
  }
  set sink $port
  set net [$port getNet]
  while {$net ne "NULL"} {
    lassign [driver_of $net] kind driver
    if {$kind ne "pin"} {
      break
    }
    set inst [$driver getInst]
    if {![is_buffer $inst] || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      break
    }
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }
  return $sink
}

set ties 0
set port_buffers 0
set ::ds_scan_port_buffer BUFx4f_ASAP7_75t_L
set index 0
foreach members $chain_flops {
  set source [scan_in_source $block $index]
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal]} {
      fail "scan_in\[$index\] drives [[$iterm getInst] getName] besides its chain"
    }
  }
  foreach inst $members {
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
  }

  set sink [scan_out_sink $block $index]
  set net [$sink getNet]
  if {$net ne "NULL"} {
    lassign [driver_of $net] kind driver
    if {$kind eq "pin"} {
      set inst [$driver getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match TIE* $master_name]} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
          odb::dbInst_destroy $inst
          incr ties
        }
      } elseif {!([string match SDFH* $master_name] && [[$driver getMTerm] getName] eq "QN")} {
        # Repair may have put buffers between the last flop's QN and the port's buffers.
        lassign [root_of $net 0] root_kind root_driver
        if {!($root_kind eq "pin" && [string match SDFH* [[[$root_driver getInst] getMaster] getName]] \
              && [[$root_driver getMTerm] getName] eq "QN")} {
          fail "scan_out\[$index\] is driven by [$inst getName] ($master_name)"
        }
      }
    } elseif {$kind eq "port"} {
      fail "scan_out\[$index\] is driven by port $driver"
    }
    $sink disconnect
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$in_session && $sink eq $port} {
    # PORT BUFFER
    # A scan_out whose tie cell had no port buffer after it would be driven straight from the
    # last flop's QN: sign-off's electrical check found 7 of the 16 so on the seventh pass's
    # routed block. The buffer is put at the port and legalised with the rest in the session.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::ds_scan_port_buffer] \
      "scan_out_buffer_$index"]
    set box [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out_net [odb::dbNet_create $block "scan_out_buffer_net_$index"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $out_net
    $port connect $out_net
    global_connect
    incr port_buffers
  } else {
    $sink connect $source
  }
  incr index
}

# CHECKS
# Every chain is walked again from its scan_in through the database.
set visited [dict create]
set index 0
foreach members $chain_flops {
  set net [scan_in_source $block $index]
  set walked {}
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      fail "net [$net getName] in chain $index feeds [llength $next] SI pins"
    }
    set inst [lindex $next 0]
    if {[dict exists $visited [$inst getName]]} {
      fail "chain $index reaches [$inst getName] a second time"
    }
    dict set visited [$inst getName] $index
    lappend walked $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {$walked ne $members} {
    fail "chain $index walks [llength $walked] flops where [llength $members] were stitched"
  }
  if {[[scan_out_sink $block $index] getNet] ne $net} {
    fail "chain $index does not end on scan_out\[$index\]"
  }
  set clock [expr {$index == $ring_chain ? "ring_clk" : "core_clk"}]
  foreach inst $members {
    if {$domain_of([$inst getName]) ne $clock} {
      fail "chain $index on $clock holds [$inst getName] of $domain_of([$inst getName])"
    }
  }
  set position 0
  foreach inst $members {
    set name [$inst getName]
    if {[dict exists $second_of $name]} {
      set following [lindex $members [expr {$position + 1}]]
      if {$following ne [dict get $second_of $name]} {
        fail "synchroniser stage $name is not followed by its second stage in chain $index"
      }
    }
    incr position
  }
  incr index
}
if {[dict size $visited] != [llength $flops]} {
  fail "the chains hold [dict size $visited] of [llength $flops] scan flops"
}

# CHAIN LIST
# Without DS_SCAN_REPORT the list goes beside the database, so 3_place.odb gets
# 3_place_scan_chains.txt. In a session of the flow it goes to ::ds_scan_report.
if {$in_session} {
  set report $::ds_scan_report
} elseif {[info exists ::env(DS_SCAN_REPORT)] && $::env(DS_SCAN_REPORT) ne ""} {
  set report $::env(DS_SCAN_REPORT)
} else {
  set report "[file rootname $::env(DS_SCAN_ODB)]_scan_chains.txt"
}
set dbu [$block getDefUnits]
set out [open $report w]
puts $out "chain length domain first last"
set wire 0
set index 0
foreach members $chain_flops {
  set clock [expr {$index == $ring_chain ? "ring_clk" : "core_clk"}]
  puts $out "$index [llength $members] $clock [[lindex $members 0] getName] [[lindex $members end] getName]"
  set previous {}
  foreach inst $members {
    set here [center $inst]
    if {[llength $previous]} {
      set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
  }
  incr index
}
close $out
if {!$in_session} {
  write_db $::env(DS_SCAN_ODB)
}
set across 0
foreach members $chain_flops {
  foreach a [lrange $members 0 end-1] b [lrange $members 1 end] {
    if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} {
      incr across
    }
  }
}
puts [format "scan_stitch: %d scan flops in %d chains (%s order), %d clock gates on scan_en, %.0f um between flops, %d hops between clock nets" \
  [llength $flops] [llength $chain_flops] $scan_order $gates [expr {double($wire) / $dbu}] $across]
puts "scan_stitch: [dict size $second_of] synchroniser pairs kept together, $ties tie cells and $removed buffers removed,\
  $port_buffers scan_out port buffers added"
puts "scan_stitch: chain list in $report"
