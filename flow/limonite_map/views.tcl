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

  puts "views: $views_dir/$design.lef, .gds, .v and .flow.sdc written"
  exit
}

# Constraints of one sign-off mode, written by OpenSTA so that no variable or sourced file is left.
# The port budgets count from the register nearest the mean clock arrival over the corners loaded,
# so the session loads SS alone, as sign-off's SS session does, and names the register that sign-off
# met the budgets against at SS.
if {$view in {func shift}} {
  read_db $build_dir/final.odb
  read_libraries SS
  read_spef $views_dir/${design}_ss.spef
  read_constraints constraints/$design.$view.sdc
  write_sdc -digits 4 $views_dir/$design.$view.sdc
  puts "views: $views_dir/$design.$view.sdc written"
  exit
}

# Timing models of one corner, late and early, in a session with only that corner loaded: with several,
# the fast model gets the slow clock-to-output and hides hold at the top
set view [string toupper $view]
if {$view ni $view_corners} {
  error "views: VIEW is $view, not abstract, func, shift or one of $view_corners"
}
set corner [string tolower $view]
read_db $build_dir/final.odb
read_libraries $view
set_parasitic_layers
extract_wires $views_dir/${design}_$corner.spef
read_spef $views_dir/${design}_$corner.spef
read_constraints constraints/$design.func.sdc
set late_lib $views_dir/${design}_$corner.lib
set early_lib $views_dir/${design}_${corner}_early.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $late_lib
set channel [open $late_lib]
set model [read $channel]
close $channel

# Take each input's setup and hold value with the block's derates. write_timing_model sets the SDC's
# derates aside while it characterizes, and a top's own derates reach the model's delay arcs but not
# its check values.
set checks {}
foreach port [lsort [lmap one [all_inputs -no_clocks] { get_full_name $one }]] {
  foreach {side type} {max setup_rising min hold_rising} {
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side -group_path_count 1]
      if {![llength $ends] || [[lindex $ends 0] is_unconstrained]} continue
      set path_end [lindex $ends 0]
      set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
      set clock [$path_end target_clk_delay]
      set margin [expr {$side eq "max" ? $data - $clock : $clock - $data}]
      dict set checks $port $type $edge [sta::time_sta_ui [expr {$margin + [$path_end margin]}]]
    }
  }
}

# Cut one pin's group out of the Liberty text
proc pin_range {model port} {
  set pattern "pin\\(\"[string map {[ \\[ ] \\]} $port]\"\\)"
  if {![regexp -indices $pattern $model found]} {
    error "views: no pin $port in the model"
  }
  set start [lindex $found 0]
  set end [string first "\n    \}" $model $start]
  if {$end < 0} {
    error "views: no end to pin $port in the model"
  }
  return [list $start [expr {$end - 1}]]
}

# Add a number to every value of the first table named after offset in a block
proc shift_table {block offset name amount} {
  set table [string first $name $block $offset]
  if {$table < 0 || ![regexp -start $table -indices {values\("([-\d., ]+)"\)} $block - numbers]} {
    error "views: no $name table"
  }
  set values [lmap value [split [string range $block {*}$numbers] ","] { format %.5f [expr {$value + $amount}] }]
  return [string replace $block {*}$numbers [join $values ","]]
}

# Replace the values of the first table named after offset in a block
proc set_table {block offset name values} {
  set table [string first $name $block $offset]
  if {$table < 0 || ![regexp -start $table -indices {values\("([-\d., ]+)"\)} $block - numbers]} {
    error "views: no $name table"
  }
  if {[llength [split [string range $block {*}$numbers] ","]] != [llength $values]} {
    error "views: $name table has another size"
  }
  return [string replace $block {*}$numbers [join [lmap value $values { format %.5f $value }] ","]]
}

# Measure each clock-to-output arc at every load of its table, slowest and fastest path, without
# derates. write_timing_model gives the slowest path only.
set channel [open $views_dir/$design.flow.sdc]
set derates [lsearch -all -inline -regexp [split [read $channel] "\n"] {^\s*set_timing_derate\s}]
close $channel
unset_timing_derate
set axes {}
foreach port [lsort [lmap one [all_outputs] { get_full_name $one }]] {
  lassign [pin_range $model $port] start end
  set block [string range $model $start $end]
  set offset [string first "timing_type : rising_edge;" $block]
  if {$offset < 0} continue
  set axis {}
  foreach edge {rise fall} {
    if {![regexp -start [string first cell_$edge $block $offset] {index_1\("([-\d., ]+)"\)} $block - numbers]} {
      error "views: no load axis for a $edge at $port"
    }
    lappend axis [lmap value [split $numbers ","] { string trim $value }]
  }
  if {[lindex $axis 0] ne [lindex $axis 1]} {
    error "views: $port has different loads for rise and fall"
  }
  dict set axes $port [lindex $axis 0]
}
set outputs {}
for {set index 0} {$index < [llength [lindex [dict values $axes] 0]]} {incr index} {
  dict for {port axis} $axes {
    set_load -pin_load [lindex $axis $index] [get_ports $port]
  }
  sta::worst_slack_cmd max
  dict for {port axis} $axes {
    foreach edge {rise fall} {
      foreach side {max min} {
        set arrival [get_property [sta::find_pin $port] arrival_${side}_$edge]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
          error "views: no $side arrival of a $edge at $port"
        }
        dict lappend outputs [list $port $edge $side] $arrival
      }
    }
  }
}

# Time each input as a top sees it: the port's driver into the model's pin capacitance as one lumped
# load. The model counts from its pins, so this delay comes off its arcs and checks.
set loads {}
foreach port [lmap one [all_inputs] { get_full_name $one }] {
  set pattern "pin\\(\"[string map {[ \\[ ] \\]} $port]\"\\)"
  append pattern {\s*\{\s*direction : input;\s*(?:clock : true;\s*)?capacitance : ([\d.]+);}
  if {![regexp $pattern $model - capacitance]} {
    error "views: no capacitance of $port in $late_lib"
  }
  foreach side {-min -max} {
    sta::set_pi_model $side $port $capacitance 0 0
  }
  set pin [sta::find_pin $port]
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set load [lindex [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] 0]
  if {$load eq ""} {
    error "views: $port drives no pin"
  }
  dict set loads $port [list $pin $load]
}

# Read a port driver's delay to its first load
proc driver_delay {loads port property} {
  lassign [dict get $loads $port] pin load
  return [expr {[get_property $load $property] - [get_property $pin $property]}]
}

sta::worst_slack_cmd max
set driver [driver_delay $loads clk arrival_max_rise]
foreach line $derates {
  eval $line
}
sta::worst_slack_cmd max
puts [format "views: clock driver %.2f ps, %.2f late and %.2f early" \
  $driver [driver_delay $loads clk arrival_max_rise] [driver_delay $loads clk arrival_min_rise]]

# Set the check values, counted from the clock pin
set changed 0
dict for {port types} $checks {
  lassign [pin_range $model $port] start end
  set block [string range $model $start $end]
  dict for {type edges} $types {
    dict for {edge value} $edges {
      if {$type eq "setup_rising"} {
        set value [expr {$value - [driver_delay $loads $port arrival_max_$edge] + [driver_delay $loads clk arrival_min_rise]}]
      } else {
        set value [expr {$value + [driver_delay $loads $port arrival_min_$edge] - [driver_delay $loads clk arrival_max_rise]}]
      }
      set check [string first "timing_type : $type;" $block]
      set table [string first "${edge}_constraint(scalar)" $block $check]
      if {$check < 0 || $table < 0} {
        error "views: $port has no $type $edge value in the model"
      }
      regexp -start $table -indices {values\("([-\d.]+)"\)} $block - number
      set block [string replace $block {*}$number [format %.5f $value]]
      incr changed
    }
  }
  set model [string replace $model $start $end $block]
}

# Count the clock-tree figures from the clock pin
lassign [pin_range $model clk] start end
set block [string range $model $start $end]
foreach type {min_clock_tree_path max_clock_tree_path} {
  set offset [string first "timing_type : $type;" $block]
  foreach edge {rise fall} {
    set block [shift_table $block $offset cell_$edge -$driver]
  }
}
set model [string replace $model $start $end $block]

# Count the clock-to-output arcs from the clock pin, the slowest path in the late model and the
# fastest in the early one
set early $model
set arcs 0
foreach port [dict keys $axes] {
  lassign [pin_range $model $port] start end
  set late_block [string range $model $start $end]
  set early_block $late_block
  set offset [string first "timing_type : rising_edge;" $late_block]
  foreach edge {rise fall} {
    foreach side {max min} {
      set values [lmap value [dict get $outputs [list $port $edge $side]] { expr {$value - $driver} }]
      if {$side eq "max"} {
        set late_block [set_table $late_block $offset cell_$edge $values]
      } else {
        set early_block [set_table $early_block $offset cell_$edge $values]
      }
    }
    incr arcs
  }
  set model [string replace $model $start $end $late_block]
  set early [string replace $early $start $end $early_block]
}
set expected [expr {2 * [regexp -all {timing_type : (setup|hold)_rising;} $model]}]
if {$changed != $expected} {
  error "views: $changed of $expected setup and hold values set"
}
puts "views: $changed setup and hold values with the block's derates, $arcs clock-to-output arcs early and late"

set channel [open $late_lib w]
puts -nonewline $channel $model
close $channel
set channel [open $early_lib w]
puts -nonewline $channel [regsub {^library \(\S+\)} $early "library (${design}_${corner}_early)"]
close $channel
puts "views: $late_lib, $early_lib and .spef written"
