# Limonite-MAP detailed routing
source flow/limonite_map/config.tcl
source flow/limonite_map/backend_config.tcl
source flow/lib/libraries.tcl
source flow/lib/stage.tcl
set ::clock_tree_built 1
open_stage global_route {SS FF}
set report [open $build_dir/reports/detail_route.rpt w]

# Start only from a database that carries its global routes
if {![grt::have_routes]} {
  error "detailed route: $build_dir/global_route.odb has no global routes"
}

# Route on the guides, signals on M2 to M7 and the clock on M4 to M7
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
note $report "detailed route: [ord::thread_count] threads"
set violations_file $build_dir/reports/detail_route_drc.rpt
detailed_route -output_drc $violations_file -output_maze $build_dir/logs/detail_route_maze.log \
  -droute_end_iter $droute_end_iteration -verbose 1

# Count what the router left
set violations 0
if {[file exists $violations_file]} {
  set channel [open $violations_file]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
note $report "detailed route: $violations violations, $unrouted unrouted nets"
close $report
close_stage detail_route
if {$unrouted} {
  error "detailed route: $unrouted nets have no wires"
}

# Extract the routed wires for the ECO, after the database is saved
extract_wires $build_dir/detail_route.spef
