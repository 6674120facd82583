# Limonite-MAP 1 GHz grade placement repair and legalisation
source flow/limonite_map_1ghz/released.tcl
source flow/limonite_map/place.tcl

# Give the flops and clock gates of the critical paths the fast flavour, and save the stage again
source flow/limonite_map_1ghz/fast_flops.tcl
set report [open $build_dir/reports/place.rpt a]
note $report $message
report_path_groups $report ss
set share [report_cells $report]
close $report
close_stage place
