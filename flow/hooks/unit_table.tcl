# The unit is the first level of the instance name. SLVT cells are those whose name ends in _SL.
proc ds_unit_table {file_name title} {
  set units {}
  set areas {}
  set slvts {}
  set total 0
  set total_slvt 0
  set physical 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    # Taps, fill and decap are counted apart, as sign-off's placed cell count leaves them out.
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} ||
        [string match DECAP* [$master getName]]} {
      incr physical
      continue
    }
    set unit [expr {[regexp {^([^/.]+)[/.]} $name -> top] ? $top : "(top)"}]
    if {[$master isBlock]} {
      set unit "macros"
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    set slvt [string match *_SL [$master getName]]
    dict incr units $unit
    dict set areas $unit [expr {[dict exists $areas $unit] ? [dict get $areas $unit] + $area : $area}]
    dict set slvts $unit [expr {([dict exists $slvts $unit] ? [dict get $slvts $unit] : 0) + $slvt}]
    if {![$master isBlock]} {
      incr total
      incr total_slvt $slvt
    }
  }
  set out [open $file_name w]
  puts $out $title
  puts $out [format "%-24s %8s %12s %8s" unit cells area_um2 slvt]
  foreach unit [lsort [dict keys $units]] {
    puts $out [format "%-24s %8d %12.1f %8d" $unit [dict get $units $unit] [dict get $areas $unit] [dict get $slvts $unit]]
  }
  puts $out [format "%-24s %8d %12s %7.1f%%" "standard cells" $total "" [expr {100.0 * $total_slvt / max($total, 1)}]]
  puts $out [format "%-24s %8d" "taps, fill and decap" $physical]
  close $out
  puts [exec cat $file_name]
}
