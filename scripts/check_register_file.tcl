# Register file: routing overflow over its region and read-port setup at SS
source flow/limonite_map/config.tcl
source flow/limonite_map/backend_config.tcl
source flow/lib/libraries.tcl
source flow/lib/stage.tcl

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/final.odb"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "$build_dir/final.spef"}]
set congestion [expr {[info exists ::env(CONGESTION)] ? $::env(CONGESTION) : "$build_dir/reports/global_route_congestion.rpt"}]
set mode_sdc constraints/limonite_map.func.sdc
set read_groups {rf_read_forward rf_read_acquisition rf_read_backward}
set failures 0

# Print one check's verdict
proc verdict {name passed detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

foreach file [list $database $parasitics $congestion $mode_sdc] {
  if {![file exists $file]} {
    puts "FAIL check_register_file: missing $file"
    exit 1
  }
}
puts "check_register_file: $database"
read_db $database

# Overflowed gcells of the final global route that reach into the register file's region
set region [register_file_region]
puts [format "check_register_file: register file region %.2f %.2f to %.2f %.2f um" {*}$region]
if {[catch { congestion_overflow $congestion $region } result]} {
  puts "FAIL check_register_file: $result"
  exit 1
}
lassign $result total markers inside inside_cells
puts "check_register_file: $congestion: $markers congested gcells, overflow $total"
verdict overflow [expr {$inside == 0}] "global-route overflow $inside in $inside_cells gcells over the register file"

# Setup of each read port at SS with 5% OCV, on the extracted wires, in the functional mode
read_libraries SS
set ::clock_tree_built 1
read_constraints $mode_sdc
# Set the 5% derates here as well, so that the check holds whatever the SDC says
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_parasitic_layers
read_spef $parasitics
foreach group $read_groups {
  if {$group ni [sta::path_group_names]} {
    verdict $group 0 "no such path group in $mode_sdc"
    continue
  }
  set ends [find_timing_paths -path_group $group -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  if {![llength $ends]} {
    verdict $group 0 "no path"
    continue
  }
  set worst [worst_slack $ends]
  set failing [llength [lmap end $ends { if {[sta::time_sta_ui [$end slack]] < 0} { set end } else continue }]]
  verdict $group [expr {$worst >= 0}] [format "setup WNS %.1f ps at SS, %d of %d endpoints failing" $worst $failing [llength $ends]]
}

puts "check_register_file: $failures failed"
if {$failures} {
  exit 1
}
