# Platform views by corner and threshold flavour

# Liberty files of one corner (SS, TT, FF) and flavour (L, SL), all groups or the ones named
proc liberty_files {corner vt {groups {AO INVBUF OA SIMPLE SEQ}}} {
  global platform_dir
  set files {}
  foreach group $groups {
    set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "expected one $group $vt $corner library, found [llength $found]"
    }
    lappend files {*}$found
  }
  return $files
}

# Typical-only Liberty views of the SRAM macros
proc macro_liberty_files {} {
  global platform_dir macro_masters
  return [lmap name $macro_masters { file join $platform_dir lib NLDM $name.lib }]
}

# LEF views, technology first
proc lef_files {vts} {
  global platform_dir macro_masters
  set files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt $vts {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach name $macro_masters {
    lappend files $platform_dir/lef/$name.lef
  }
  return $files
}
