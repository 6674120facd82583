# Limonite-MAP 1 GHz grade: worst path of each group
source flow/limonite_map_1ghz/released.tcl
source flow/limonite_map/config.tcl
source flow/limonite_map/backend_config.tcl
source flow/lib/libraries.tcl
source flow/lib/stage.tcl
set stage $::env(STAGE)
if {$stage ni {global_place place}} {
  set ::clock_tree_built 1
}
open_stage $stage SS
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set wires "extraction ($::env(SPEF))"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set wires "global route"
} else {
  estimate_parasitics -placement
  set wires "placement"
}
set report [open $build_dir/reports/measure_$stage.rpt w]
note $report "measure: $build_dir/$stage.odb, SS, wires from $wires, clock [expr {$stage in {global_place place} ? "ideal" : "propagated"}]"

# Report the worst setup path of one group, by its ends
proc measure {channel label args} {
  set paths [find_timing_paths -path_delay max -corner ss -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    note $channel [format "%-28s %10s" $label "no path"]
    return
  }
  set path [lindex $paths 0]
  set pins [[$path path] pins]
  set from [get_full_name [lindex $pins end]]
  set to [get_full_name [lindex $pins 0]]
  note $channel [format "%-28s %10.1f  %s -> %s" $label [sta::time_sta_ui [$path slack]] $from $to]
}

set macros [lmap inst [[ord::get_db_block] getInsts] { if {[[$inst getMaster] isBlock]} { $inst getName } else continue }]
set macro_inputs [get_pins -of_objects [get_cells $macros] -filter "direction == input"]
set macro_clocks [get_pins [lmap macro $macros { string cat $macro /clk }]]

note $report [format "%-28s %10s  %s" group "WNS (ps)" "worst path"]
measure $report "all"
measure $report "rst_n" -from [get_ports rst_n]
foreach unit {u_forward u_acquisition u_backward} {
  measure $report "$unit loop" -from [get_cells $unit.metrics_q*] -to [get_cells $unit.metrics_q*]
}
measure $report "u_backward hand-off" -from [get_cells u_backward.*load_q*] -to [get_cells u_backward.metrics_q*]
foreach port {forward acquisition backward} {
  measure $report "rf_read_$port" -from [get_cells u_branch_rf.${port}_address_q*] -to [get_cells u_branch_rf.${port}_data_q*]
}
measure $report "SRAM inputs" -to $macro_inputs
measure $report "SRAM outputs" -from $macro_clocks
measure $report "sample inputs" -from [get_ports {in_*}]
measure $report "LLR outputs" -to [get_ports {out_*}]

# Reset loads: flops whose data rst_n reaches, and clock-gate enables
set flops 0
set gates 0
foreach end [find_timing_paths -from [get_ports rst_n] -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_property [get_cells -of_objects [$end pin]] ref_name]
  if {[string match ICG* $cell]} {
    incr gates
  } elseif {[string match SDF* $cell] || [string match DFF* $cell]} {
    incr flops
  }
}
note $report "rst_n loads: $flops flop inputs, $gates clock-gate enables"

# Worst rst_n path in full
close $report
report_checks -from [get_ports rst_n] -corner ss -path_delay max -fields {slew cap fanout} -digits 1 > $build_dir/reports/measure_${stage}_rst_n.rpt
report_checks -from [get_cells u_backward.*load_q*] -to [get_cells u_backward.metrics_q*] -corner ss -path_delay max -fields {slew cap fanout} -digits 1 > $build_dir/reports/measure_${stage}_handoff.rpt
