# Limonite-MAP placement repair and legalisation
source flow/limonite_map/config.tcl
source flow/lib/libraries.tcl
source flow/lib/stage.tcl
open_stage global_place {SS FF}
estimate_parasitics -placement

# Buffer every port that switches, one buffer each
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Repair slew, capacitance and fanout, then legalise
repair_design
global_connect
detailed_placement
estimate_parasitics -placement

# Repair setup at the slow corner, then legalise again
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_percent
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing, fill and flavours
set report [open $build_dir/reports/place.rpt w]
report_path_groups $report ss
report_fill $report
set share [report_cells $report]
close $report
report_checks -corner ss -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/reports/place_paths.rpt
close_stage place
if {$share > $max_fast_vt_share} {
  error "place: [format %.1f%% [expr {100 * $share}]] of cells are fast flavour"
}
