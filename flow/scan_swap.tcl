# Swap every flop for its scan twin, with SE on scan_en.
# DFFHQN and SDFH have the same QN polarity, so D, CLK and QN keep their nets. SI goes to the
# flop's own QN until the chains are stitched by location after global placement, which keeps
# the scan load on QN without a tie cell for each flop.
# The database is read without Liberty or constraints, because the timer's updates on every
# connection took eight minutes at 12,664 flops against seconds without it.
read_db $::env(DS_SCAN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
  error "scan_swap: the design has no connected scan_en port"
}
set scan_net [$scan_port getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_net
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# Any other flop would break a chain.
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain]} {
  error "scan_swap: [llength $plain] flops without a scan twin: [lrange $plain 0 9]"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops == 0} {
  error "scan_swap: the design has no scan flop"
}
if {$swapped == 0} {
  puts "scan_swap: all $scan_flops flops were already scan flops"
  exit
}
write_db $::env(DS_SCAN_ODB)
puts "scan_swap: $swapped flops swapped to SDFH, SE on scan_en"
