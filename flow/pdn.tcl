# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M7 straps are the block's supply pins. Nothing is drawn above M7.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.36 -pitch 5.4 -offset 2.7
# M6 pairs are counted from the top of the tag row, so two of them cross every tag macro.
set block [ord::get_db_block]
set tag_top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend tag_top [[$inst getBBox] yMax]
  }
}
if {![llength $tag_top]} {
  error "pdn: no fakeregfile_64x64 placed"
}
set tag_top [expr {([tcl::mathfunc::max {*}$tag_top] - [[$block getCoreArea] yMin]) / double([$block getDbUnitsPerMicron])}]
set m6_pitch 17.28
set m6_offset [expr {fmod($tag_top - 6.48, $m6_pitch)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.48 -pitch $m6_pitch -offset $m6_offset
# M7 at 10.8 um: at 21.6 um signoff's ir check read 4.59% of drop on VDD (limit 2.5%), worst at
# the tag macros that no M7 strap crossed. Rebuilt at 10.8 um on the second pass's routed
# database, with the same workload power, the drop was 2.58% (runs/third-full-pass.rst).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The generated V6 arrays stand 34 nm apart, and the rule wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# DATA MACROS
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
  $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name data -macro -cells fakeram_256x128 -voltage_domains CORE -halo $halo
add_pdn_stripe -grid data -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.48
add_pdn_connect -grid data -layers {M4 M5}
add_pdn_connect -grid data -layers {M5 M6}

# TAG MACROS
define_pdn_grid -name tags -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo $halo
# A tag macro is 8.36 um wide, so at 2.16 um only three or four M5 stripes of each net fed its M4
# pins. At 1.08 um, with the M7 pitch above, the same rebuild read 2.20%, worst at a tag macro.
add_pdn_stripe -grid tags -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.48
add_pdn_connect -grid tags -layers {M4 M5}
add_pdn_connect -grid tags -layers {M5 M6}
