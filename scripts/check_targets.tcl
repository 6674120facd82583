# Cell flavours, utilization and clock tree of the final layout
source flow/limonite_map/config.tcl
source flow/limonite_map/backend_config.tcl
source flow/lib/libraries.tcl
source flow/lib/stage.tcl

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/final.odb"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "$build_dir/final.spef"}]
set failures 0

# Print one check's verdict
proc verdict {name passed detail} {
  global failures
  puts [format "%-4s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

foreach file [list $database $parasitics] {
  if {![file exists $file]} {
    puts "FAIL check_targets: missing $file"
    exit 1
  }
}
puts "check_targets: $database"
read_db $database
read_libraries SS
set ::clock_tree_built 1
read_constraints $flow_sdc
set_parasitic_layers
read_spef $parasitics

# Count standard cells by flavour, leaving out taps, fill, decap and macros, as sign-off counts placed cells
set physical [physical_only_masters]
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set fast 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[$master getWidth] * [$master getHeight] / double($unit) / $unit}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    set area [expr {$area + $size}]
    continue
  }
  if {$name in $physical} continue
  incr cells
  set area [expr {$area + $size}]
  if {[string match "*_$fast_vt" $name]} {
    incr fast
  }
}
if {!$cells} {
  puts "FAIL check_targets: no standard cells in $database"
  exit 1
}
set share [expr {double($fast) / $cells}]
verdict fast-flavour [expr {$share <= $max_fast_vt_share}] \
  [format "%d of %d cells are %sVT, %.1f%% (at most %.0f%%)" $fast $cells $fast_vt [expr {100 * $share}] [expr {100 * $max_fast_vt_share}]]

# Utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set utilization [expr {$area / ([$core dx] / double($unit) * [$core dy] / $unit)}]
verdict utilization [expr {$utilization <= $max_utilization}] \
  [format "%.1f%% of the core (%.0f%% at the floorplan, at most %.0f%%)" [expr {100 * $utilization}] \
    [expr {100 * $target_utilization}] [expr {100 * $max_utilization}]]

# Insertion delay and skew at SS, over all registers and under each clock gate
set groups [clock_sinks]
lassign [clock_summary [dict get $groups all]] count low mean high skew slew
verdict insertion [expr {$high <= $clock_insertion_limit_ps}] \
  [format "%d registers, %.1f to %.1f ps, mean %.1f ps (at most %.0f ps)" $count $low $high $mean $clock_insertion_limit_ps]
verdict skew [expr {$skew <= $clock_skew_limit_ps}] [format "%.1f ps over all registers (at most %.0f ps)" $skew $clock_skew_limit_ps]
set worst ""
set gates 0
dict for {group sinks} $groups {
  if {$group in {all macros}} continue
  incr gates [expr {$group ne "root"}]
  lassign [clock_summary $sinks] count low mean high skew slew
  puts [format "     %-60s %5d registers, %6.1f to %6.1f ps, skew %5.1f ps" $group $count $low $high $skew]
  if {$group ne "root" && ($worst eq "" || $skew > [lindex $worst 1])} {
    set worst [list $group $skew]
  }
}
verdict gate-skew [expr {[lindex $worst 1] <= $clock_gate_skew_limit_ps}] \
  [format "%.1f ps at most, under %s, of %d gates (at most %.0f ps)" [lindex $worst 1] [lindex $worst 0] $gates $clock_gate_skew_limit_ps]

puts "check_targets: $failures failed"
if {$failures} {
  exit 1
}
