source [file join [file dirname [info script]] .. .. flow views libraries.tcl]
set here [file dirname [info script]]
set corner $::env(VIEWS_CORNER)
set flat [expr {$::env(VIEWS_PORT_SIDE) eq "flat"}]

# DESIGN
# VIEWS_PORT_SIDE is "flat" for the block's netlist with its SPEF, or "model" for the top around
# the Liberty models, late and early.
if {$flat} {
  foreach library [corner_libraries $::env(VIEWS_PLATFORM) $corner] {
    read_liberty $library
  }
  read_verilog $::env(VIEWS_NETLIST)
  link_design dirslice
  read_spef $::env(VIEWS_SPEF)
} else {
  # The late model serves the latest arrivals, and its early copy the earliest.
  read_liberty -max $::env(VIEWS_LIBERTY)
  read_liberty -min $::env(VIEWS_LIBERTY_EARLY)
  read_verilog [file join $here dirslice_top.v]
  link_design dirslice_top
}
source [file join $here ports.sdc]

# ANNOTATION
# The tree's dummy loads drive nothing. Any other driver without parasitics fails the run.
if {$flat} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set bare {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && $net ne "NULL"
        && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    error "port_timing: [llength $bare] drivers have no parasitics, first [lrange $bare 0 4]"
  }
}

# PORTS
# Every port delay in ports.sdc is 0, so a port's worst slack gives its figures in ps: setup is
# the period less the setup slack, hold the negated hold slack, and the latest and earliest
# clock-to-output the period less the setup slack and the hold slack at the output.
proc figure {slack scale offset} {
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return none
  }
  return [format %.3f [expr {$offset + $scale * $slack}]]
}

set out [open $::env(VIEWS_PORT_TIMING) w]
puts $out "name\tquantity\tedge\tclock\tps"
foreach {clock direction ports} [list core_clk input $core_inputs core_clk output $core_outputs \
                                      ring_clk input $ring_inputs ring_clk output $ring_outputs] {
  set period [get_property [get_clocks $clock] period]
  foreach port $ports {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set late [get_property $port slack_max_$edge]
      set early [get_property $port slack_min_$edge]
      if {$direction eq "input"} {
        set figures [list setup [figure $late -1 $period] hold [figure $early -1 0]]
      } else {
        set figures [list output_latest [figure $late -1 $period] output_earliest [figure $early 1 0]]
      }
      foreach {quantity value} $figures {
        puts $out "$name\t$quantity\t$edge\t$clock\t$value"
      }
    }
  }
}

# CLOCK TREE
# Earliest and latest arrival of each clock edge at the register and macro clock pins, after
# the edge, and the mean late rising arrival at the flops and at the macros, which the Liberty
# model does not carry.
if {$flat} {
  foreach clock {core_clk ring_clk} {
    set flops {}
    set macros {}
    foreach edge {rise fall} edge_time [lmap time [[get_clocks $clock] waveform] { expr {$time * 1e12} }] {
      set earliest {}
      set latest {}
      foreach pin [all_registers -clock_pins -clock $clock] {
        lappend earliest [get_property $pin arrival_min_$edge]
        lappend latest [get_property $pin arrival_max_$edge]
        if {$edge eq "rise"} {
          set master [get_property [get_cells -of_objects $pin] ref_name]
          if {$master in {fakeram_256x128 fakeregfile_64x64}} {
            lappend macros [lindex $latest end]
          } else {
            lappend flops [lindex $latest end]
          }
        }
      }
      puts $out [format "%s\ttree_earliest\t%s\t%s\t%.3f" $clock $edge $clock \
        [expr {[tcl::mathfunc::min {*}$earliest] - $edge_time}]]
      puts $out [format "%s\ttree_latest\t%s\t%s\t%.3f" $clock $edge $clock \
        [expr {[tcl::mathfunc::max {*}$latest] - $edge_time}]]
    }
    foreach group {flops macros} {
      set values [set $group]
      if {![llength $values]} {
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $out [format "%s\t%s_count\trise\t%s\t%d" $clock $group $clock [llength $values]]
      puts $out [format "%s\t%s_min\trise\t%s\t%.3f" $clock $group $clock [tcl::mathfunc::min {*}$values]]
      puts $out [format "%s\t%s_mean\trise\t%s\t%.3f" $clock $group $clock $mean]
      puts $out [format "%s\t%s_max\trise\t%s\t%.3f" $clock $group $clock [tcl::mathfunc::max {*}$values]]
    }
  }
}
close $out
puts "port_timing: $::env(VIEWS_PORT_TIMING)"
