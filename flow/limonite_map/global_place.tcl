# Limonite-MAP global placement and scan chains
source flow/limonite_map/config.tcl
source flow/lib/libraries.tcl
source flow/lib/stage.tcl
open_stage pdn SS

# Place for timing and wire length
global_placement -timing_driven -density $place_density
global_connect

# Stitch the scan chains by location
source flow/limonite_map/scan_stitch.tcl

# Check the constraints and supplies
estimate_parasitics -placement
set report [open $build_dir/reports/global_place.rpt w]
check_constraints $report
check_supply_pins $report
close $report
close_stage global_place
