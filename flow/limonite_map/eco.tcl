# Limonite-MAP routed ECO
source flow/limonite_map/config.tcl
source flow/limonite_map/backend_config.tcl
source flow/lib/libraries.tcl
source flow/lib/stage.tcl
source flow/limonite_map/eco_patch.tcl
set ::clock_tree_built 1
open_stage detail_route {SS FF}
set report [open $build_dir/reports/eco.rpt w]
file delete -force $build_dir/eco_fixed.def $build_dir/eco_patched.def $build_dir/eco.guide $build_dir/eco_nets.txt \
  $build_dir/eco_second_round
set block [ord::get_db_block]

# Time the routed wires, from the parasitics extracted after detailed routing
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/detail_route.spef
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

# Stop if legalisation moved a cell that the repair left alone
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation] && $inst ni $changed} {
    note $report "eco: [$inst getName] moved although unchanged"
    incr moved
  }
}
if {$moved} {
  error "eco: $moved unchanged cells moved in legalisation"
}

# Take up the wires of every net on a changed cell, and route their guides
set nets {}
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
note $report "eco: [llength $changed] cells added or resized, 0 unchanged cells moved, [dict size $nets] nets to reroute"
set channel [open $build_dir/eco_nets.txt w]
puts $channel [join [dict keys $nets] "\n"]
close $channel

# Hand the patch to the routing session: the design as DEF, with every wire that stays marked FIXED so
# that the router keeps it as it is, and the global routes of the nets to reroute
write_guides $build_dir/eco.guide
write_fixed_def $build_dir/eco_patched.def $build_dir/eco_fixed.def
close $report
puts "stage eco: patch written to $build_dir/eco_fixed.def"
