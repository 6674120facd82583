# Stage helpers shared by the OpenROAD stages

# Read the technology, both flavours of cells and the macros
proc read_lefs {} {
  global base_vt fast_vt
  foreach lef [lef_files [list $base_vt $fast_vt]] {
    read_lef $lef
  }
}

# Read the libraries of each corner (SS, TT, FF), both flavours and the macros
proc read_libraries {corners} {
  global platform_dir base_vt fast_vt
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}[lmap corner $corners { string tolower $corner }]
  foreach corner $corners {
    foreach lib [concat [liberty_files $corner $base_vt] [liberty_files $corner $fast_vt] [macro_liberty_files]] {
      read_liberty -corner [string tolower $corner] $lib
    }
  }
}

# Read an SDC and stop on any command that matched nothing
proc read_constraints {file} {
  sta::redirect_string_begin
  set failed [catch { read_sdc $file } message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "$file: $message"
  }
  set unmatched [regexp -all -line -inline {^.*(not found|no valid|ignored|unknown).*$} $text]
  if {[llength $unmatched]} {
    error "$file: [llength $unmatched] constraints match nothing"
  }
}

# Routing layers, and wire parasitics for estimates: the platform's layers, clock nets on M5, and the upper supply layers
proc set_parasitic_layers {} {
  global platform_dir upper_layer_rc min_signal_layer max_signal_layer min_clock_layer
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  dict for {layer resistance} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
}

# Open a stage: the database of the one before, the libraries and the flow's SDC
proc open_stage {previous corners} {
  global build_dir flow_sdc dont_use
  read_db $build_dir/$previous.odb
  read_libraries $corners
  read_constraints $flow_sdc
  set_parasitic_layers
  set_dont_use $dont_use
}

# Close a stage: its database and its reports
proc close_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  puts "stage $name: saved $build_dir/$name.odb"
}

# Report a line to the log and to the stage's report file
proc note {channel text} {
  puts $text
  puts $channel $text
}

# Worst slack and total negative slack of each path group at one corner
proc report_path_groups {channel corner} {
  note $channel [format "%-22s %10s %12s %10s %10s" "path group ($corner)" "WNS (ps)" "TNS (ps)" "failing" "endpoints"]
  foreach group [lsort [sta::path_group_names]] {
    if {$group in {asynchronous {gated clock} unconstrained {path delay}}} continue
    set ends [find_timing_paths -path_group $group -corner $corner -path_delay max \
                -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $ends]} {
      note $channel [format "%-22s %10s" $group "no path"]
      continue
    }
    set worst [sta::time_sta_ui [[lindex $ends 0] slack]]
    set total 0.0
    set failing 0
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    note $channel [format "%-22s %10.1f %12.1f %10d %10d" $group $worst $total $failing [llength $ends]]
  }
}

# Cells by kind and the share of fast flavour among standard cells
proc report_cells {channel} {
  global fast_vt
  set block [ord::get_db_block]
  set cells 0
  set fast 0
  set macros 0
  set taps 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
    } else {
      incr cells
      if {[string match "*_$fast_vt" [$master getName]]} {
        incr fast
      }
    }
  }
  note $channel [format "placed cells %d, macros %d, taps %d" $cells $macros $taps]
  note $channel [format "fast flavour cells %d (%.1f%%)" $fast [expr {100.0 * $fast / max($cells, 1)}]]
  return [expr {double($fast) / max($cells, 1)}]
}

# Compare bus bits by index, for lsort
proc compare_bits {order first second} {
  regexp {\[(\d+)\]$} $first -> one
  regexp {\[(\d+)\]$} $second -> other
  return [expr {$order eq "msb" ? $other - $one : $one - $other}]
}

# Stop on unconstrained endpoints, unclocked registers or loops
proc check_constraints {channel} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set text [sta::redirect_string_end]
  puts -nonewline $channel $text
  if {[string trim $text] ne ""} {
    puts $text
    error "constraints: check_setup found problems"
  }
  note $channel "constraints: check_setup is clean"
}

# Stop on a supply pin that is on no supply net
proc check_supply_pins {channel} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      set kind [[$term getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        incr loose
        puts "supply: [$inst getName]/[[$term getMTerm] getName] is on no $kind net"
      }
    }
  }
  if {$loose} {
    error "supply: $loose supply pins are unconnected"
  }
  note $channel "supply: every supply pin is connected"
}

# Cell, tap and macro area over the core
proc report_fill {channel} {
  set block [ord::get_db_block]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0.0
  set others 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($unit) / $unit}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      set others [expr {$others + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set area [expr {[$core dx] * [$core dy] / double($unit) / $unit}]
  note $channel [format "core %.1f um2, cells %.1f um2, macros and taps %.1f um2, fill %.1f%%" \
    $area $cells $others [expr {100 * ($cells + $others) / $area}]]
}
