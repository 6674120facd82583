# Limonite-MAP 1 GHz grade: released stage scripts

# Run a released script unchanged under the grade's settings. The released scripts read their settings,
# steps and mode constraints by path, so each released settings file is followed by the grade's, a step
# that differs for the grade is read from the grade's own script, and each mode SDC is the grade's.
set grade_settings {
  flow/limonite_map/config.tcl         flow/limonite_map_1ghz/config.tcl
  flow/limonite_map/backend_config.tcl flow/limonite_map_1ghz/backend_config.tcl
}
set grade_steps {
  flow/limonite_map/scan_stitch.tcl flow/limonite_map_1ghz/scan_stitch.tcl
}
set grade_constraints {
  constraints/limonite_map.flow.sdc  constraints/limonite_map_1ghz.flow.sdc
  constraints/limonite_map.func.sdc  constraints/limonite_map_1ghz.func.sdc
  constraints/limonite_map.shift.sdc constraints/limonite_map_1ghz.shift.sdc
}

rename source source_released
proc source {args} {
  global grade_settings grade_steps
  set file [lindex $args end]
  if {[dict exists $grade_steps $file]} {
    set file [dict get $grade_steps $file]
  }
  uplevel 1 [list source_released {*}[lrange $args 0 end-1] $file]
  if {[dict exists $grade_settings $file] && [file exists [dict get $grade_settings $file]]} {
    uplevel 1 [list source_released [dict get $grade_settings $file]]
  }
}

if {[info commands read_sdc] ne ""} {
  rename read_sdc read_sdc_released
  proc read_sdc {args} {
    global grade_constraints
    set file [lindex $args end]
    if {[dict exists $grade_constraints $file]} {
      set file [dict get $grade_constraints $file]
    }
    uplevel 1 [list read_sdc_released {*}[lrange $args 0 end-1] $file]
  }
}
