# Limonite-MAP back-end settings and helpers

# clock tree
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx12f_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter_um 36
set cts_buffer_distance_um 40
set clock_pin_slew_limit_ps 60
set macro_clock_pin clk
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_gap_um 0.5
set hold_margin_ps 5
set hold_repair_buffer_percent 20
set clock_insertion_limit_ps 400
set clock_skew_limit_ps 118
set clock_gate_skew_limit_ps 30

# global routing
set routing_adjustment {M2 0.55 M3 0.45 M4 0.3 M5 0.15 M6 0.1 M7 0.1}
set register_file_pattern u_branch_rf.*
set route_setup_tolerance_ps 25
set route_hold_margin_ps 15
set clock_hold_uncertainty_ps 8
set macro_hold_margin_ps 25
set route_slew_margin_percent 10
set route_hold_tolerance_ps 0

# detailed routing
set droute_end_iteration 64

# ECO round
set eco_hold_margin_ps 2

# finish
set fill_cells {
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
}
set rcx_rules $platform_dir/rcx_patterns.rules
set klayout_tech $platform_dir/KLayout/asap7.lyt
set max_utilization 0.70

# hand-off views
set view_corners {SS TT FF}

# Worst slack of the paths found, in ps
proc worst_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? 0.0 : $worst}]
}

# Hold slack at one corner: worst, total and count of failing endpoints
proc report_hold {channel corner} {
  set worst [worst_slack [find_timing_paths -corner $corner -path_delay min -group_path_count 1]]
  set total 0.0
  set failing [find_timing_paths -corner $corner -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                 -slack_max 0]
  foreach end $failing {
    set total [expr {$total + [sta::time_sta_ui [$end slack]]}]
  }
  note $channel [format "hold (%s): WNS %.1f ps, TNS %.1f ps, %d failing" $corner $worst $total [llength $failing]]
  return $worst
}

# Worst setup slack at one corner over all path groups, in ps
proc worst_setup {corner} {
  return [worst_slack [find_timing_paths -corner $corner -path_delay max -group_path_count 1]]
}

# The driver of a net, or the port that feeds it
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# Whether a master is a plain buffer or inverter of the clock tree
proc is_tree_cell {master} {
  return [regexp {^(BUF|INV|CKINV|CLKBUF)} [$master getName]]
}

# Whether a master is a clock gate
proc is_clock_gate {master} {
  return [string match ICG* [$master getName]]
}

# The clock gate above a clock sink, or "root", walking up through tree buffers
proc clock_group {net} {
  global clock_group_of
  set name [$net getName]
  if {[info exists clock_group_of($name)]} {
    return $clock_group_of($name)
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    set group root
  } else {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_clock_gate $master]} {
      set group [$inst getName]
    } elseif {[is_tree_cell $master]} {
      set group root
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          set group [clock_group [$term getNet]]
        }
      }
    } else {
      set group root
    }
  }
  set clock_group_of($name) $group
  return $group
}

# Clock arrival and clock-pin slew of every register at the worst corner loaded, in ps: a dict from
# "all", "root" (no gate above), each gate's name and "macros" to lists of {pin arrival slew}
proc clock_sinks {} {
  global clock_group_of
  array unset clock_group_of
  set groups {}
  foreach pin [all_registers -clock_pins] {
    set term [sta::sta_to_db_pin $pin]
    set sink [list [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
    if {[[[$term getInst] getMaster] isBlock]} {
      dict lappend groups macros $sink
      continue
    }
    dict lappend groups [clock_group [$term getNet]] $sink
    dict lappend groups all $sink
  }
  if {![dict exists $groups all]} {
    error "clock: no register clock pins"
  }
  return $groups
}

# Sinks, insertion delay (least, mean, most), skew and worst clock-pin slew of a list of sinks
proc clock_summary {sinks} {
  set arrivals [lmap sink $sinks { lindex $sink 1 }]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set slew [tcl::mathfunc::max {*}[lmap sink $sinks { lindex $sink 2 }]]
  return [list [llength $sinks] $low $mean $high [expr {$high - $low}] $slew]
}

# Insertion delay, skew and clock-pin slew for all registers, those under no gate, and each gate
proc report_clock_tree {channel} {
  global clock_pin_slew_limit_ps
  set groups [clock_sinks]
  note $channel [format "%-60s %6s %9s %9s %9s %8s %9s" "clock group" "sinks" "min (ps)" "mean (ps)" "max (ps)" "skew" "slew max"]
  set slow_gates 0
  set gates [lsort [lsearch -all -inline -not -regexp [dict keys $groups] {^(all|root|macros)$}]]
  foreach group [concat all root $gates] {
    if {![dict exists $groups $group]} continue
    lassign [clock_summary [dict get $groups $group]] count low mean high skew slew
    set mark ""
    if {$slew > $clock_pin_slew_limit_ps} {
      set mark " over"
      if {$group in $gates} {
        incr slow_gates
      }
    }
    note $channel [format "%-60s %6d %9.1f %9.1f %9.1f %8.1f %9.1f%s" $group $count $low $mean $high $skew $slew $mark]
  }
  if {[dict exists $groups macros]} {
    foreach sink [lsort -index 0 [dict get $groups macros]] {
      note $channel [format "%-60s %6d %9.1f %9s %9s %8s %9.1f" [lindex $sink 0] 1 [lindex $sink 1] "" "" "" [lindex $sink 2]]
    }
  }
  note $channel "clock: $slow_gates gates with a clock-pin slew over $clock_pin_slew_limit_ps ps below them"

  # Registers on functional port paths against the mean arrival, as sign-off's clock check holds them
  set mean [lindex [clock_summary [dict get $groups all]] 2]
  set inputs [lsearch -all -inline -not -glob [lmap port [all_inputs -no_clocks] { get_full_name $port }] scan_*]
  set outputs [lsearch -all -inline -not -glob [lmap port [all_outputs] { get_full_name $port }] scan_*]
  set ports {}
  foreach pin [concat [get_fanout -from [get_ports $inputs] -endpoints_only -flat] \
                 [get_fanin -to [get_ports $outputs] -startpoints_only -flat]] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} continue
    dict set ports [$inst getName] 1
  }
  set offsets {}
  foreach sink [dict get $groups all] {
    set inst [[sta::sta_to_db_pin [get_pins [lindex $sink 0]]] getInst]
    if {[dict exists $ports [$inst getName]]} {
      lappend offsets [expr {abs([lindex $sink 1] - $mean)}]
    }
  }
  if {[llength $offsets]} {
    note $channel [format "clock: %d registers on port paths, at most %.1f ps from the mean arrival of %.1f ps" \
      [llength $offsets] [tcl::mathfunc::max {*}$offsets] $mean]
  }
}

# The register file's region in um, {x0 y0 x1 y1}: the middle 90% of its cells' centres in each direction,
# so that a few cells placed out beside the units that use them do not stretch it over the core
proc register_file_region {} {
  global register_file_pattern
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $register_file_pattern [$inst getName]]} continue
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
  }
  if {![llength $xs]} {
    error "register file: no cell matches $register_file_pattern"
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set low [expr {int(0.05 * [llength $xs])}]
  set high [expr {int(0.95 * [llength $xs])}]
  return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

# Overflow in the congestion report of global_route, over everything and over a region:
# {total gcells inside inside_gcells}
proc congestion_overflow {file region} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set markers [regexp -all -line {^violation type:} $text]
  set found [regexp -all -inline {overflow:(\d+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text]
  if {[llength $found] / 6 != $markers} {
    error "congestion: read [expr {[llength $found] / 6}] of $markers markers in $file"
  }
  lassign $region rx0 ry0 rx1 ry1
  set total 0
  set inside 0
  set inside_cells 0
  foreach {- overflow x0 y0 x1 y1} $found {
    incr total $overflow
    if {$x0 < $rx1 && $rx0 < $x1 && $y0 < $ry1 && $ry0 < $y1} {
      incr inside $overflow
      incr inside_cells
    }
  }
  return [list $total $markers $inside $inside_cells]
}

# Masters that carry no logic: taps, fill and decap
proc physical_only_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# Extract the routed wires into a SPEF file. Save the database first: extraction drops the router's patches.
proc extract_wires {spef} {
  global rcx_rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
}

# Report timing, electrical violations and router markers, and return the number of problems. Sign-off holds
# scan_en at 0 in the functional mode and at 1 in shift, so scan_en's own paths, which the flow SDC leaves free
# for the hold repair before routing, are timed in neither. Judge each state, and setup in the functional one.
proc eco_figures {channel label violations_file} {
  note $channel "eco: $label"
  set problems 0
  foreach {state value} {functional 0 shift 1} {
    set_case_analysis $value [get_ports scan_en]
    note $channel "eco: scan_en at $value ($state)"
    foreach corner {ss ff} {
      if {$state eq "functional"} {
        report_path_groups $channel $corner
      }
      if {[report_hold $channel $corner] < 0} {
        incr problems
      }
    }
    if {$state eq "functional" && [worst_setup ss] < 0} {
      incr problems
    }
    unset_case_analysis [get_ports scan_en]
  }
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  set markers 0
  if {[file exists $violations_file]} {
    set file [open $violations_file]
    set markers [regexp -all -line {^violation type:} [read $file]]
    close $file
  }
  note $channel "eco: $slews slew and $loads capacitance violations, $markers router violations"
  return [expr {$problems + $slews + $loads + $markers}]
}
