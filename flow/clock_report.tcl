source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DS_CLOCK_ODB) $::env(DS_CLOCK_SDC)
set report_file $::env(DS_CLOCK_REPORT)
set block [ord::get_db_block]

# PARASITICS
# A routed database is extracted. Before routing the clock wires are estimated on M5, as the
# tree was built.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # Extraction alone does not annotate the timer: without the SPEF round trip the wires have no
  # delay at all.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $report_file].spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated, clock wires on M5"
}
sta::worst_slack_cmd max

# CLOCK PINS
# Register clock pins and every macro pin on a clock network, flops and macros apart. A flop
# behind an integrated clock gate, through tree buffers only, is counted as gated too.
set pins {}
foreach pin [sta::all_registers -clock_pins] {
  dict set pins [get_full_name $pin] [list flops $pin]
}
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      dict set pins [get_full_name $pin] [list macros $pin]
    }
  }
}

proc gated {pin} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      return 0
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return 0
    }
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  }
  return 0
}

# ARRIVALS
# The late arrival of the rising clock edge at each pin, in ps, by clock and corner. A pin
# that the tree does not reach, or an ideal clock, leaves the report unreadable.
set arrivals {}
set unread {}
dict for {name entry} $pins {
  lassign $entry kind pin
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set found 0
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> corner clock mode]} {
      continue
    }
    if {$mode ne "prop"} {
      lappend unread "$name: ideal clock $clock"
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    dict lappend arrivals "$clock $corner $kind" $time
    if {$kind eq "flops" && [gated $pin]} {
      dict lappend arrivals "$clock $corner gated" $time
    }
    if {$kind eq "macros"} {
      dict lappend arrivals "$clock $corner macro_pins" [list $name $time]
    }
    incr found
  }
  $paths finish
  if {!$found} {
    lappend unread "$name: no clock arrival"
  }
}

proc stats {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set min [tcl::mathfunc::min {*}$values]
  set max [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $min [expr {$sum / [llength $values]}] $max [expr {$max - $min}]]
}

# REPORT
set clocks {}
set corners {}
foreach key [dict keys $arrivals] {
  lassign $key clock corner
  if {$clock ni $clocks} {
    lappend clocks $clock
  }
  if {$corner ni $corners} {
    lappend corners $corner
  }
}
set clocks [lsort $clocks]
set corners [lsort -decreasing $corners]
set out [open $report_file w]
puts $out "Clock arrivals at [file tail $::env(DS_CLOCK_ODB)], $parasitics, late rising edge (ps)"
puts $out [format "%-9s %-6s %-7s %7s %8s %8s %8s %8s" clock corner group count min mean max skew]
set failures $unread
foreach clock $clocks {
  foreach corner $corners {
    if {![dict exists $arrivals "$clock $corner flops"]} {
      lappend failures "$clock at $corner: no flop reached"
      continue
    }
    foreach group {flops gated macros} {
      if {[dict exists $arrivals "$clock $corner $group"]} {
        puts $out [format "%-9s %-6s %-7s %7d %8.1f %8.1f %8.1f %8.1f" $clock $corner $group \
          {*}[stats [dict get $arrivals "$clock $corner $group"]]]
      }
    }
    if {![dict exists $arrivals "$clock $corner macros"]} {
      continue
    }
    # Lead of each macro pin over the flops' mean arrival.
    set flop_mean [lindex [stats [dict get $arrivals "$clock $corner flops"]] 2]
    set leads {}
    foreach entry [dict get $arrivals "$clock $corner macro_pins"] {
      lappend leads [expr {$flop_mean - [lindex $entry 1]}]
    }
    puts $out [format "%-9s %-6s %-7s %7d %8.1f %8.1f %8.1f   macro lead over the flops' mean" \
      $clock $corner lead {*}[lrange [stats $leads] 0 3]]
  }
}

# Per macro pin, at each corner.
foreach clock $clocks {
  set table {}
  foreach corner $corners {
    if {![dict exists $arrivals "$clock $corner macro_pins"]} {
      continue
    }
    set flop_mean [lindex [stats [dict get $arrivals "$clock $corner flops"]] 2]
    foreach entry [dict get $arrivals "$clock $corner macro_pins"] {
      lassign $entry name time
      dict lappend table $name [format "%8.1f %7.1f" $time [expr {$flop_mean - $time}]]
    }
  }
  if {![dict size $table]} {
    continue
  }
  puts $out ""
  puts $out "Macro clock pins of $clock: arrival and lead at [join $corners {, }] (ps)"
  foreach name [lsort -dictionary [dict keys $table]] {
    puts $out [format "%-48s %s" $name [join [dict get $table $name] "  "]]
  }
}
close $out
puts [exec cat $report_file]

if {![dict size $arrivals]} {
  lappend failures "no propagated clock arrival at any register"
}
if {!$macro_count || ![llength [dict filter $arrivals key "* macros"]]} {
  lappend failures "no macro clock pin reached"
}
# TARGETS
# With DS_CLOCK_LIMITS set, the judged clock's flops are held to the specification's targets at
# the slow corner (specification, Clock tree): skew at most DS_CLOCK_SKEW_MAX, mean insertion
# within DS_CLOCK_INSERTION_TOLERANCE percent of DS_CLOCK_INSERTION, and every macro clock pin
# leading the flops' mean by DS_MACRO_LEAD_MIN to DS_MACRO_LEAD_MAX.
if {[info exists ::env(DS_CLOCK_LIMITS)] && $::env(DS_CLOCK_LIMITS)} {
  set clock $::env(DS_CLOCK_JUDGED)
  set verdicts {}
  if {![dict exists $arrivals "$clock slow flops"] || ![dict exists $arrivals "$clock slow macro_pins"]} {
    lappend failures "$clock at slow: no flop or macro pin to judge"
  } else {
    lassign [stats [dict get $arrivals "$clock slow flops"]] count low mean high skew
    set insertion $::env(DS_CLOCK_INSERTION)
    set tolerance [expr {$insertion * $::env(DS_CLOCK_INSERTION_TOLERANCE) / 100.0}]
    set leads [lmap entry [dict get $arrivals "$clock slow macro_pins"] {expr {$mean - [lindex $entry 1]}}]
    set lead_low [tcl::mathfunc::min {*}$leads]
    set lead_high [tcl::mathfunc::max {*}$leads]
    lappend verdicts [list "skew of the flops" [format "%.1f ps" $skew] "at most $::env(DS_CLOCK_SKEW_MAX) ps" \
      [expr {$skew <= $::env(DS_CLOCK_SKEW_MAX)}]]
    lappend verdicts [list "mean insertion of the flops" [format "%.1f ps" $mean] \
      [format "%.0f to %.0f ps" [expr {$insertion - $tolerance}] [expr {$insertion + $tolerance}]] \
      [expr {abs($mean - $insertion) <= $tolerance}]]
    lappend verdicts [list "macro lead over the flops' mean" [format "%.1f to %.1f ps" $lead_low $lead_high] \
      "$::env(DS_MACRO_LEAD_MIN) to $::env(DS_MACRO_LEAD_MAX) ps" \
      [expr {$lead_low >= $::env(DS_MACRO_LEAD_MIN) && $lead_high <= $::env(DS_MACRO_LEAD_MAX)}]]
    set out [open $report_file a]
    puts $out ""
    puts $out "Targets of $clock at the slow corner"
    foreach verdict $verdicts {
      lassign $verdict name figure limit ok
      set line [format "%-34s %-18s %-18s %s" $name $figure $limit [expr {$ok ? "PASS" : "FAIL"}]]
      puts $out $line
      puts "clock_report: $line"
      if {!$ok} {
        lappend failures "$clock: $name $figure, target $limit"
      }
    }
    close $out
  }
}

if {[llength $failures]} {
  puts "clock_report: FAILED"
  foreach failure [lrange $failures 0 19] {
    puts "  $failure"
  }
  if {[llength $failures] > 20} {
    puts "  and [expr {[llength $failures] - 20}] more"
  }
  exit 1
}
puts "clock_report: passed"
