# Limonite-MAP hand-off views
source flow/limonite_map/config.tcl
source flow/limonite_map/backend_config.tcl
source flow/lib/libraries.tcl
source flow/lib/stage.tcl
set ::clock_tree_built 1
set view $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir

# Abstract, netlist and the models' constraints, from the flow's SDC with the tree built
if {$view eq "abstract"} {
  open_stage final SS
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  write_verilog -remove_cells [physical_only_masters] $views_dir/$design.v
  file copy -force $build_dir/final.gds $views_dir/$design.gds
  write_sdc -digits 4 $views_dir/$design.flow.sdc

  # Leave the ports' driving cells out of the timing models' constraints. With them, write_timing_model
  # counts the clock port's driver into every arc and the top reads hold from the block about 25 ps too good.
  set channel [open $views_dir/$design.flow.sdc]
  set lines [split [read $channel] "\n"]
  close $channel
  set channel [open $views_dir/$design.model.sdc w]
  puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
  close $channel
  puts "views: $views_dir/$design.lef, .gds, .v and .model.sdc written"
  exit
}

# Constraints of one sign-off mode, written by OpenSTA so that no variable or sourced file is left.
# The port budgets then name the register nearest the mean clock arrival at every corner.
if {$view in {func shift}} {
  read_db $build_dir/final.odb
  read_libraries $view_corners
  read_spef $views_dir/${design}_ss.spef
  read_constraints constraints/$design.$view.sdc
  write_sdc -digits 4 $views_dir/$design.$view.sdc
  puts "views: $views_dir/$design.$view.sdc written"
  exit
}

# Timing model of one corner, in a session with only that corner loaded: with several, the fast
# model gets the slow clock-to-output and hides hold at the top
set view [string toupper $view]
if {$view ni $view_corners} {
  error "views: VIEW is $view, not abstract, func, shift or one of $view_corners"
}
set corner [string tolower $view]
read_db $build_dir/final.odb
read_libraries $view
read_constraints $views_dir/$design.model.sdc
set_parasitic_layers
extract_wires $views_dir/${design}_$corner.spef
read_spef $views_dir/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib

# Put the block's derates into the setup and hold values. write_timing_model sets the SDC's derates aside
# while it characterizes, and a top's own derates reach the model's delay arcs but not its check values.
set channel [open $views_dir/${design}_$corner.lib]
set model [read $channel]
close $channel
set changed 0
foreach port [lsort [lmap one [all_inputs -no_clocks] { get_full_name $one }]] {
  set pattern "pin\\(\"[string map {[ \\[ ] \\]} $port]\"\\)"
  if {![regexp -indices $pattern $model found]} continue
  set start [lindex $found 0]
  set end [string first "\n    \}" $model $start]
  if {$end < 0} {
    error "views: no end to pin $port in the model"
  }
  set block [string range $model $start [expr {$end - 1}]]
  foreach {side type} {max setup_rising min hold_rising} {
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side -group_path_count 1]
      if {![llength $ends] || [[lindex $ends 0] is_unconstrained]} continue
      set path_end [lindex $ends 0]
      set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
      set clock [$path_end target_clk_delay]
      set margin [expr {$side eq "max" ? $data - $clock : $clock - $data}]
      set value [format %.5f [sta::time_sta_ui [expr {$margin + [$path_end margin]}]]]
      set check [string first "timing_type : $type;" $block]
      set table [string first "${edge}_constraint(scalar)" $block $check]
      if {$check < 0 || $table < 0} {
        error "views: $port has no $type $edge value in the model"
      }
      regexp -start $table -indices {values\("([-\d.]+)"\)} $block - number
      set block [string replace $block {*}$number $value]
      incr changed
    }
  }
  set model [string replace $model $start [expr {$end - 1}] $block]
}
set channel [open $views_dir/${design}_$corner.lib w]
puts -nonewline $channel $model
close $channel
puts "views: $changed setup and hold values with the block's derates"
puts "views: $views_dir/${design}_$corner.lib and .spef written"
