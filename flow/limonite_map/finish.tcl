# Limonite-MAP finish
source flow/limonite_map/config.tcl
source flow/limonite_map/backend_config.tcl
source flow/lib/libraries.tcl
source flow/lib/stage.tcl
set ::clock_tree_built 1
open_stage eco {SS TT FF}
set report [open $build_dir/reports/finish.rpt w]

# Fill every row around the taps and tie every supply pin. Each flavour gets its own fill, because
# the placer fills a gap only with cells of its neighbours' implant.
set fill_masters {}
foreach vt [list $base_vt $fast_vt] {
  lappend fill_masters {*}[lmap cell $fill_cells { regsub {_L$} $cell "_$vt" }]
}
filler_placement $fill_masters
check_placement -verbose
global_connect
check_supply_pins $report

# Save the database, DEF and netlist before extraction, which drops the router's patches
close_stage final
write_def $build_dir/final.def
write_verilog -remove_cells [physical_only_masters] $build_dir/final.v

# Stream the GDS from the DEF with the platform's layer map, cells kept as instances. The fakeram
# masters have no layout in the platform, so they stay empty cells and sign-off reads them as black boxes.
set template [open $klayout_tech]
set technology [read $template]
close $template
set lefs [join [lmap lef [lef_files [list $base_vt $fast_vt]] { format "<lef-files>%s</lef-files>" [file normalize $lef] }] ""]
regsub {<lef-files>.*</lef-files>} $technology $lefs technology
set channel [open $build_dir/final.lyt w]
puts -nonewline $channel $technology
close $channel
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design -rd in_def=$build_dir/final.def \
  -rd in_files=[join [lmap vt [list $base_vt $fast_vt] { format "%s/gds/asap7sc7p5t_28_%s_220121a.gds" $platform_dir $vt }]] \
  -rd seal_file= -rd out_file=$build_dir/final.gds -rd tech_file=$build_dir/final.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
note $report "finish: streamed $build_dir/final.gds"

# Time every corner on the extracted wires
extract_wires $build_dir/final.spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $build_dir/final.spef
}
foreach corner {ss tt ff} {
  report_path_groups $report $corner
  report_hold $report $corner
}

# Hold as sign-off times it, with scan_en held as each mode holds it
foreach {state value} {functional 0 shift 1} {
  set_case_analysis $value [get_ports scan_en]
  note $report "scan_en at $value ($state)"
  foreach corner {ss tt ff} {
    report_hold $report $corner
  }
  unset_case_analysis [get_ports scan_en]
}
note $report "electrical: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
note $report "clock tree at the slowest corner"
report_clock_tree $report

# Estimate static drop at TT without activity, only as a guide for the sign-off analysis
foreach {net voltage} {VDD 0.70 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $voltage -corner tt
  tee -variable text [list analyze_power_grid -net $net -corner tt -error_file $build_dir/reports/grid_final_$net.rpt]
  if {[regexp {Worstcase IR drop:\s+(\S+)} $text -> drop]} {
    note $report [format "ir drop %s: %.2f mV (%.2f%%)" $net [expr {1000 * $drop}] [expr {100 * $drop / 0.70}]]
  } else {
    note $report "ir drop $net: no figure in the analysis"
  }
}

# Report fill and flavours
report_fill $report
report_cells $report
close $report
report_checks -corner ss -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/reports/finish_paths.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/reports/finish_hold_paths.rpt
