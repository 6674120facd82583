# Outline from the synthesized area
source flow/limonite_map/config.tcl
source flow/lib/libraries.tcl
source flow/lib/stage.tcl

read_lefs
read_libraries SS
read_verilog $build_dir/synth.v
link_design $design
remove_buffers

# Add up cells, counting each flop as its scan twin, and macros
set db [ord::get_db]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0.0
set macros 0.0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($unit) / $unit}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } else {
    set cells [expr {$cells + $area}]
    incr count
  }
}

# Size the core for the target fill and shape, on the row and site grid
set site_width 0.054
set row_height 0.27
set core [expr {($cells + $macros) / $target_utilization}]
set width [expr {ceil(sqrt($core * $aspect_ratio) / $site_width) * $site_width}]
set height [expr {ceil($width / $aspect_ratio / $row_height) * $row_height}]
set x1 [expr {$core_margin_um + $width}]
set y1 [expr {$core_margin_um + $height}]
set fill [expr {100.0 * ($cells + $macros) / ($width * $height)}]

# Write the outline file
set channel [open flow/limonite_map/outline.tcl w]
puts $channel "# Limonite-MAP outline"
puts $channel "# Written by flow/limonite_map/size_outline.tcl (make outline) from $count cells of [format %.1f $cells] um2,"
puts $channel "# synthesis buffers removed and flops counted as scan flops,"
puts $channel "# and [format %.1f $macros] um2 of macros, [format %.1f%% $fill] of the core. Frozen at RTL freeze."
puts $channel [format "set core_area {%.3f %.3f %.3f %.3f}" $core_margin_um $core_margin_um $x1 $y1]
puts $channel [format "set die_area {0 0 %.3f %.3f}" [expr {$x1 + $core_margin_um}] [expr {$y1 + $core_margin_um}]]
close $channel
puts "outline: core [format %.3f $width] x [format %.3f $height] um, [format %.1f%% $fill] filled"
