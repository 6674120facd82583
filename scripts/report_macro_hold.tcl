# Hold at the SRAM inputs
source flow/limonite_map/config.tcl
source flow/limonite_map/backend_config.tcl
source flow/lib/libraries.tcl
source flow/lib/stage.tcl
set ::clock_tree_built 1
set database $::env(DATABASE)
set label $::env(LABEL)

# Open the database with the global-route estimate, or with the extracted parasitics when SPEF is given
read_db $database
read_libraries {SS FF}
read_constraints $flow_sdc
set_parasitic_layers
if {[info exists ::env(SPEF)]} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  estimate_parasitics -global_routing
}

# Collect the data inputs of every macro
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [[$term getMTerm] getName] eq $macro_clock_pin || [$term getNet] eq "NULL"} continue
    lappend pins [$inst getName]/[[$term getMTerm] getName]
  }
}

# Keep the worst hold of each pin over both scan_en states, with its clock and data parts. Case analysis is
# set once a state, since each change retimes the whole design.
set worst {}
foreach value {0 1} {
  set_case_analysis $value [get_ports scan_en]
  foreach corner {ss ff} {
    foreach name $pins {
      foreach path [find_timing_paths -to [get_pins $name] -corner $corner -path_delay min -group_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        set key "$corner $name"
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $slack [sta::time_sta_ui [$path source_clk_latency]] \
            [sta::time_sta_ui [$path target_clk_delay]] \
            [sta::time_sta_ui [expr {[$path data_arrival_time] - [$path source_clk_latency]}]] \
            [sta::time_sta_ui [$path data_required_time]] [get_full_name [[$path path] pin]]]
        }
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
}

# Print one line a pin and corner
puts [format "%-8s %-4s %-48s %8s %9s %9s %9s %9s" label corner pin slack launch capture data required]
dict for {key figures} $worst {
  lassign $key corner name
  puts [format "%-8s %-4s %-48s %8.1f %9.1f %9.1f %9.1f %9.1f" $label $corner $name {*}[lrange $figures 0 4]]
}

# Summarise the worst pin of each macro at each corner
set summary {}
dict for {key figures} $worst {
  lassign $key corner name
  set macro "$corner [lindex [split $name /] 0]"
  if {![dict exists $summary $macro] || [lindex $figures 0] < [lindex [dict get $summary $macro] 0]} {
    dict set summary $macro [list [lindex $figures 0] [lindex [split $name /] 1]]
  }
}
puts [format "%-8s %-4s %-36s %8s %s" label corner macro worst pin]
foreach macro [lsort [dict keys $summary]] {
  lassign $macro corner name
  puts [format "%-8s %-4s %-36s %8.1f %s" "$label:" $corner $name {*}[dict get $summary $macro]]
}
