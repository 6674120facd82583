# Hand-off views read back in OpenSTA and OpenROAD
source flow/limonite_map/config.tcl
source flow/lib/libraries.tcl
set step $::env(STEP)
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
suppress_msg 1212

# Worst setup and hold slack of every port but the clock, in ps, or "-" where no path is timed
proc report_ports {} {
  foreach port [lsort [lmap one [concat [all_inputs -no_clocks] [all_outputs]] { get_full_name $one }]] {
    set direction [expr {[get_property [get_ports $port] direction] eq "output" ? "to" : "from"}]
    set slacks {}
    foreach side {max min} {
      set ends [find_timing_paths -$direction [get_ports $port] -path_delay $side -group_path_count 1]
      if {[llength $ends] && ![[lindex $ends 0] is_unconstrained]} {
        lappend slacks [format %.2f [sta::time_sta_ui [[lindex $ends 0] slack]]]
      } else {
        lappend slacks -
      }
    }
    puts "port $port setup [lindex $slacks 0] hold [lindex $slacks 1]"
  }
}

# Read an SDC and stop on any command that matched nothing
proc read_checked_sdc {file} {
  sta::redirect_string_begin
  set failed [catch { read_sdc $file } message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "$file: $message"
  }
  if {[regexp -line {^.*(not found|no valid|ignored|unknown|Warning|Error).*$} $text line]} {
    error "$file: $line"
  }
}

# Read the kit's and the SRAMs' Liberty at one corner
proc read_flat_libraries {corner} {
  global base_vt fast_vt
  foreach lib [concat [liberty_files $corner $base_vt] [liberty_files $corner $fast_vt] [macro_liberty_files]] {
    read_liberty $lib
  }
}

# Link the netlist and count its cells
if {$step eq "netlist"} {
  read_flat_libraries $corner
  read_verilog $views_dir/$design.v
  link_design $design
  set cells [get_cells *]
  set unlinked 0
  set physical 0
  foreach cell $cells {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_hierarchical] || [get_lib_cells -quiet */$master] eq ""} {
      incr unlinked
      puts "netlist: [get_full_name $cell] ($master) has no Liberty cell"
    }
    if {[regexp {^(DECAP|FILLER|TAPCELL)} $master]} {
      incr physical
    }
  }
  puts "netlist result: [llength $cells] cells, [llength [get_ports *]] ports, $unlinked without a Liberty cell, $physical physical-only"
}

# Time the flat netlist with the extracted wires of the corner and a mode's SDC
if {$step eq "flat"} {
  read_flat_libraries $corner
  read_verilog $views_dir/$design.v
  link_design $design
  read_spef $views_dir/${design}_[string tolower $corner].spef
  set ::clock_tree_built 1
  read_checked_sdc $::env(MODE_SDC)

  # The port budgets count from the clock at one register, which the model's top must add by hand
  foreach {- pin} [array get ::clock_arrival::chosen] {
    puts [format "reference %s late %.2f early %.2f" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  report_ports
}

# Time a top with one instance of the abstract and the late and early timing models
if {$step eq "model"} {
  read_lef [lindex [lef_files {}] 0]
  read_lef $views_dir/$design.lef
  foreach lib [liberty_files $corner $base_vt INVBUF] {
    read_liberty $lib
  }
  read_liberty -max $::env(MODEL)
  read_liberty -min $::env(MODEL_EARLY)
  read_verilog $::env(TOP_NETLIST)
  link_design ${design}_top
  set instances [[ord::get_db_block] getInsts]
  if {[llength $instances] != 1 || [[[lindex $instances 0] getMaster] getName] ne $design} {
    error "model: the top holds [llength $instances] instances"
  }
  read_checked_sdc $::env(TOP_SDC)
  report_ports
}

puts "check_views: $step at $corner done"
