# CLOCK GATES
# The wrapper's latch and AND give way to the library's integrated clock gate, whose test
# enable keeps the RTL's tie to scan_en. The frontend names each instance's copy of the
# wrapper apart, so every copy is pointed at the one synthesis body.
set gates [tee -q -s result.string select -list-mod ds_clock_gate*]
if {![llength $gates]} {
  error "ds_clock_gate is not in the design"
}
read_verilog -overwrite $::env(DS_CELLS_DIR)/ds_clock_gate.v
foreach module $gates {
  if {$module ne "ds_clock_gate"} {
    chtype -map $module ds_clock_gate
  }
}
hierarchy -check -top $::env(DESIGN_NAME)

# SYNCHRONISERS
# Each copy of the wrapper becomes two library flops a bit, so that no optimisation merges,
# inverts or retimes the stages. The copy's width is half the bits of its registers.
set synchronisers [tee -q -s result.string select -list-mod ds_sync*]
if {![llength $synchronisers]} {
  error "no ds_sync module in the design"
}
read_verilog -overwrite $::env(DS_CELLS_DIR)/ds_sync.v
foreach module $synchronisers {
  if {$module eq "ds_sync"} {
    continue
  }
  set bits 0
  foreach register [tee -q -s result.string select -list $module/t:\$dff] {
    set cell [string range $register [string length $module/] end]
    incr bits [rtlil::get_param -uint $module $cell WIDTH]
  }
  if {$bits == 0 || $bits % 2} {
    error "$module: $bits register bits, not two stages"
  }
  setparam -set WIDTH [expr {$bits / 2}] t:$module
  chtype -map $module ds_sync
}
hierarchy -check -top $::env(DESIGN_NAME)
