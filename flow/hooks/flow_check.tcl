source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(DS_CHECK_ODB)]

# The make rule fails on any STA warning between these two lines.
puts "SDC READ BEGIN"
read_sdc $::env(DS_CHECK_SDC)
puts "SDC READ END"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set failures {}

# CONSTRAINT SET-UP
sta::redirect_string_begin
check_setup -verbose -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  puts $setup_report
  lappend failures "check_setup is not clean"
}

# UNCONSTRAINED ENDPOINTS
# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so in shift
# the scan inputs of the gated registers, and the output ports that only such registers drive,
# show as unconstrained. Those are counted apart, since sign-off times them. Any other
# unconstrained endpoint fails.
proc gated_register {cell} {
  set clock_pins {}
  foreach cell_pin [get_pins -of_objects $cell] {
    if {[get_property $cell_pin is_register_clock]} {
      lappend clock_pins $cell_pin
    }
  }
  if {[llength $clock_pins] != 1} {
    return 0
  }
  set drivers [get_pins -of_objects [get_nets -of_objects $clock_pins] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return 0
  }
  set gate [get_cells -of_objects $drivers]
  if {![string match ICG* [get_property $gate ref_name]]} {
    return 0
  }
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
  return [expr {[llength $enable] == 1 && [sta::pin_sim_logic_value $enable] eq "1"}]
}
proc held_open_gate {pin} {
  if {[get_property $pin lib_pin_name] ne "SI"} {
    return 0
  }
  return [gated_register [get_cells -of_objects $pin]]
}
proc driven_through_gate {port} {
  set starts [get_fanin -to $port -flat -startpoints_only -only_cells]
  if {![llength $starts]} {
    return 0
  }
  foreach cell $starts {
    if {![gated_register $cell]} {
      return 0
    }
  }
  return 1
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set endpoint_report [string trim [sta::redirect_string_end]]
set unconstrained {}
set behind_gates 0
set gated_outputs 0
foreach line [split $endpoint_report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if {[llength $pin] == 1 && [held_open_gate $pin]} {
    incr behind_gates
  } elseif {[llength $port] == 1 && [driven_through_gate $port]} {
    incr gated_outputs
  } else {
    lappend unconstrained $name
  }
}
if {$behind_gates} {
  puts "flow-check: $behind_gates scan inputs behind clock gates held open are not timed by OpenSTA"
}
if {$gated_outputs} {
  puts "flow-check: $gated_outputs output ports driven only by registers behind clock gates held open are not timed by OpenSTA"
}
if {[llength $unconstrained]} {
  puts "Unconstrained endpoints:"
  puts "  [join [lrange $unconstrained 0 99] "\n  "]"
  lappend failures "[llength $unconstrained] unconstrained endpoints"
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  foreach {other other_box} $macros {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other overlap"
    }
  }
  lappend macros $name $box
}
if {![llength [lsearch -all -inline -glob [lmap inst [$block getInsts] {[$inst getMaster] isBlock}] 1]]} {
  lappend failures "no macro in the design"
}

# SUPPLIES
# Buffers added by timing-driven placement get their supply pins only when the connection rules
# stored with the grid are applied again, so they are applied before counting.
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      if {$floating < 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr floating
    }
  }
}
if {$floating} {
  lappend failures "$floating supply pins unconnected"
}
# Cells are not yet on their rows after global placement, so the grid is checked for itself
# and the macros, and the cells' pins by their nets above.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} connected] || !$connected} {
    lappend failures "check_power_grid on $net: $connected"
  }
}

if {[llength $failures]} {
  puts "flow-check: FAILED"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "flow-check: passed"
