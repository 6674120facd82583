# Limonite-MAP routed ECO
source flow/limonite_map/config.tcl
source flow/limonite_map/backend_config.tcl
source flow/lib/libraries.tcl
source flow/lib/stage.tcl
set ::clock_tree_built 1
open_stage detail_route {SS FF}
set report [open $build_dir/reports/eco.rpt w]
set block [ord::get_db_block]

# Time the routed wires, from the parasitics extracted after detailed routing
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/detail_route.spef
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
set problems [eco_figures $report "before" $build_dir/reports/detail_route_drc.rpt]

# Leave the database as routed when nothing fails
if {!$problems} {
  note $report "eco: nothing to repair, database unchanged"
  close $report
  foreach {from to} [list detail_route.odb eco.odb detail_route.spef eco.spef] {
    file copy -force $build_dir/$from $build_dir/$to
    file mtime $build_dir/$to [clock seconds]
  }
  puts "stage eco: saved $build_dir/eco.odb"
  exit
}

# Note each cell's master and place before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the extracted parasitics, within the routed placement and layers
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
remove_fillers
global_route -start_incremental
repair_design
foreach value {0 1} {
  set_case_analysis $value [get_ports scan_en]
  if {$value == 0} {
    repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_percent
  }
  repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent $hold_repair_buffer_percent
  unset_case_analysis [get_ports scan_en]
}

# Legalise only new and resized cells: lock the others around detailed placement
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    lappend moved $inst
  }
}
set changed [lsort -unique [concat $changed $moved]]

# Reroute every net of a changed cell, the signal nets of the cells that abut it in its row, whose pin access
# the new neighbour can spoil, and every net that the router left a violation on
proc reroute_nets_of {inst kinds} {
  upvar nets nets
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in $kinds} {
      dict set nets [$net getName] $net
    }
  }
}
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {int($eco_neighbour_um * $unit)}]
set rows {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set nets {}
set neighbours 0
foreach inst $changed {
  reroute_nets_of $inst {SIGNAL CLOCK}
  set box [$inst getBBox]
  foreach item [dict get $rows [$box yMin]] {
    lassign $item x0 x1 other
    if {$other ne $inst && $x0 <= [$box xMax] + $reach && [$box xMin] - $reach <= $x1 && ![[$other getMaster] isBlock]} {
      reroute_nets_of $other SIGNAL
      incr neighbours
    }
  }
}
if {[file exists $build_dir/reports/detail_route_drc.rpt]} {
  set file [open $build_dir/reports/detail_route_drc.rpt]
  foreach {- name} [regexp -all -inline {net:(\S+)} [read $file]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets $name $net
    }
  }
  close $file
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note $report "eco: [llength $changed] cells changed, $neighbours neighbours, [dict size $nets] nets rerouted"
global_route -end_incremental

# Route them in detail. A pin can lose its access point among the wires left in place, and the router then
# stops (DRT-1231): take up the nets of that cell and of its row neighbours as well, and route again.
set violations_file $build_dir/reports/eco_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  set route_log ""
  set command [list detailed_route -output_drc $violations_file -droute_end_iter $droute_end_iteration -verbose 1]
  if {![catch { tee -variable route_log $command } message]} {
    break
  }
  if {$attempt >= $eco_route_attempts ||
      ![regexp {Pin (\S+)/(\S+) does not have access point} "$route_log\n$message" -> inst_name pin]} {
    error "eco: detailed routing failed: $message"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco: detailed routing failed on $inst_name/$pin, an instance that the database does not hold"
  }
  set nets {}
  reroute_nets_of $inst {SIGNAL CLOCK}
  set box [$inst getBBox]
  foreach item [dict get $rows [$box yMin]] {
    lassign $item x0 x1 other
    if {$other ne $inst && $x0 <= [$box xMax] + $reach && [$box xMin] - $reach <= $x1 && ![[$other getMaster] isBlock]} {
      reroute_nets_of $other SIGNAL
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  note $report "eco: no access point on $inst_name/$pin, rerouting [dict size $nets] more nets"
}
global_connect
check_placement -verbose
close_stage eco

# Report the result on freshly extracted parasitics, after the database is saved
extract_wires $build_dir/eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/eco.spef
}
eco_figures $report "after" $violations_file
close $report
