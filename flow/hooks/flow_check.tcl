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

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  puts $setup_report
  lappend failures "check_setup is not clean"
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
