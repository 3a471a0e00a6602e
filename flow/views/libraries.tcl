# Libraries of one corner (SS, TT or FF), as the platform's config.mk lists them for the three
# flavours that flow/config.mk uses. The macros have one view, which serves every corner.
proc corner_libraries {platform corner} {
  set names {}
  foreach flavour {L R SL} {
    foreach family {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
      lassign [split $family _] group date
      set suffix [expr {$group eq "SEQ" ? ".lib" : ".lib.gz"}]
      lappend names asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${date}$suffix
    }
  }
  lappend names fakeram_256x128.lib fakeregfile_64x64.lib

  set files {}
  foreach name $names {
    set file [file join $platform lib NLDM $name]
    if {![file exists $file]} {
      error "views: no library $file"
    }
    lappend files $file
  }
  return $files
}
