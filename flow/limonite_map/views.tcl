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
puts "views: $views_dir/${design}_$corner.lib and .spef written"
