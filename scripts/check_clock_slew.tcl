# Slew at every pin of the clock tree, one mode and one corner
source flow/limonite_map/config.tcl
source flow/limonite_map/backend_config.tcl
source flow/lib/libraries.tcl
source flow/lib/stage.tcl

set corner $::env(CORNER)
set mode_sdc $::env(MODE_SDC)
set limit $::env(LIMIT_PS)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/final.odb"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "$build_dir/final.spef"}]
foreach file [list $database $parasitics $mode_sdc] {
  if {![file exists $file]} {
    puts "clock_slew: missing $file"
    exit 1
  }
}
read_db $database
read_libraries $corner
set ::clock_tree_built 1
read_constraints $mode_sdc
set_parasitic_layers
read_spef $parasitics

# Walk the clock network from each clock's source: through buffers, inverters, gates and muxes, to the register and macro clock pins
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] 1
}
set seen {}
set pins {}
set queue {}
set block [ord::get_db_block]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL"} {
      lappend queue [get_nets [[$port getNet] getName]]
    } else {
      lappend pins $source
      lappend queue [get_nets -of_objects $source]
    }
  }
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach pin [get_pins -quiet -of_objects $net] {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    lappend pins $pin
    if {[get_property $pin direction] ne "input" || [dict exists $sinks $name]} continue
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
      if {![dict exists $seen [get_full_name $output]]} {
        dict set seen [get_full_name $output] 1
        lappend pins $output
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} {
          lappend queue $next
        }
      }
    }
  }
}
if {![llength $pins]} {
  puts "clock_slew: no clock network found"
  exit 1
}

# Read each pin's slew and hold it to the limit
set over 0
set untimed 0
set worst {}
foreach pin $pins {
  set slew [get_property $pin slew_max]
  lappend worst [list $slew [get_full_name $pin]]
  if {$slew > $limit} {
    incr over
  } elseif {$slew <= 0} {
    incr untimed
  }
}
set worst [lsort -real -decreasing -index 0 $worst]
foreach item [lrange $worst 0 4] {
  puts [format "clock_slew: %8.1f ps at %s" {*}$item]
}
puts [format "clock_slew result: %d pins, worst %.1f ps, %d over %.1f ps, %d untimed" [llength $pins] [lindex $worst 0 0] $over $limit $untimed]
