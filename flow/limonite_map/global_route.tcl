# Limonite-MAP global routing
source flow/limonite_map/config.tcl
source flow/limonite_map/backend_config.tcl
source flow/lib/libraries.tcl
source flow/lib/stage.tcl
set ::clock_tree_built 1
open_stage cts {SS FF}
set report [open $build_dir/reports/global_route.rpt w]
set congestion $build_dir/reports/global_route_congestion.rpt

# Route signals on M2 to M7 and the clock on M4 to M7, keeping more room free on the crowded lower layers
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
dict for {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route, keeping the result when congestion remains so that it can be reported
file delete -force $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose

# Repair slew and capacitance, then timing, with global-route parasitics, legalising and rerouting what moved.
# Keep margins on slew and hold: the routed wires took up to 6 ps more slew on the long scan-enable nets, and
# hold at FF fell by 7 ps at the 99th percentile of endpoints and by up to 14 ps on scan hops in the register file.
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_percent

# Hold at the SRAM inputs lost up to 17 ps at FF between this estimate and the extracted wires, because the
# estimate overstates the wire load of the launching flops' clock leaves more than that of the SRAMs' own clock
# buffers. Repair those endpoints to a larger margin, given as extra hold uncertainty on the SRAM clock pins,
# which replaces the clock's own there, and take it off again before the reports.
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clock_pins [get_pins [$inst getName]/$macro_clock_pin]
  }
}
set_clock_uncertainty -hold [expr {$clock_hold_uncertainty_ps + $macro_hold_margin_ps - $route_hold_margin_ps}] $macro_clock_pins
repair_timing -hold -hold_margin $route_hold_margin_ps -max_buffer_percent $hold_repair_buffer_percent
unset_clock_uncertainty -hold $macro_clock_pins
global_route -start_incremental
detailed_placement
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion
global_connect
check_placement -verbose
estimate_parasitics -global_routing

# Keep an empty congestion report when the router found none, so that the checks can tell it from a missing one
if {![file exists $congestion]} {
  close [open $congestion w]
}

# Add up overflow over the whole core and over the register file's region
set region [register_file_region]
note $report [format "register file region: %.2f %.2f to %.2f %.2f um" {*}$region]
lassign [congestion_overflow $congestion $region] total cells inside inside_cells
note $report "global route: overflow $total in $cells gcells, $inside in $inside_cells gcells over the register file"

# Draw the routing congestion over the layout
set picture "
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Heat Maps/Routing Congestion} visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  gui::fit
  save_image -width 1600 $build_dir/reports/global_route_congestion.png
"
set ::env(QT_QPA_PLATFORM) offscreen
gui::show $picture false

# Report timing, fill and flavours
foreach corner {ss ff} {
  report_path_groups $report $corner
  report_hold $report $corner
}
report_fill $report
set share [report_cells $report]
report_checks -corner ss -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/reports/global_route_paths.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/reports/global_route_hold_paths.rpt
set setup [worst_setup ss]
set hold [tcl::mathfunc::min [worst_slack [find_timing_paths -corner ss -path_delay min -group_path_count 1]] \
  [worst_slack [find_timing_paths -corner ff -path_delay min -group_path_count 1]]]
close_stage global_route

# Go on to detailed routing only with no overflow and timing nearly met
set reasons {}
if {$total > 0} {
  lappend reasons "overflow $total"
}
if {$setup < -$route_setup_tolerance_ps} {
  lappend reasons [format "setup WNS %.1f ps" $setup]
}
if {$hold < -$route_hold_tolerance_ps} {
  lappend reasons [format "hold WNS %.1f ps" $hold]
}
if {$share > $max_fast_vt_share} {
  lappend reasons [format "%.1f%% fast flavour cells" [expr {100 * $share}]]
}
if {[llength $reasons]} {
  note $report "global route: stopped before detailed routing: [join $reasons {, }]"
  close $report
  file rename -force $build_dir/global_route.odb $build_dir/global_route.rejected.odb
  error "global route: [join $reasons {, }]; database kept as global_route.rejected.odb"
}
note $report "global route: no overflow and timing within tolerance, ready for detailed routing"
close $report
