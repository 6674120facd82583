# South-edge pins, west to east

# Find each port by query
set pins {}
foreach {port order} $pin_order {
  if {$order eq "-"} {
    set found [get_ports $port]
  } else {
    set found [get_ports "$port\[*\]"]
  }
  if {![llength $found]} {
    error "pins: no port $port"
  }
  set names [lmap one $found { get_full_name $one }]
  if {$order ne "-"} {
    set names [lsort -command [list compare_bits $order] $names]
  }
  lappend pins {*}$names
}
set every [lmap one [concat [all_inputs] [all_outputs]] { get_full_name $one }]
if {[llength $pins] != [llength $every] || [llength [lsort -unique $pins]] != [llength $every]} {
  error "pins: [llength $pins] placed of [llength $every] ports"
}

# Spread them over the edge east of the sample banks, on the vertical pin layer's tracks
set core [ord::get_db_core]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($unit)}]
set core_x1 [expr {[$core xMax] / double($unit)}]
set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
set track_origin [expr {[lindex [$grid getGridPatternX 0] 0] / double($unit)}]
set track_pitch [expr {[lindex [$grid getGridPatternX 0] 2] / double($unit)}]
set first [expr {$core_x0 + $pin_margin_west_um}]
set last [expr {$core_x1 - $pin_margin_east_um}]
set step [expr {($last - $first) / ([llength $pins] - 1)}]
set index 0
foreach name $pins {
  set x [expr {$first + $index * $step}]
  set x [expr {$track_origin + round(($x - $track_origin) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $name -layer $pin_layer -location [list $x [expr {[lindex $pin_size_um 1] / 2}]] -pin_size $pin_size_um
  incr index
}
puts "pins: [llength $pins] on the south edge, $first to $last um, [format %.3f $step] um apart"
