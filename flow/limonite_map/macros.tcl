# SRAM placement from the data flow

set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set core [ord::get_db_core]
set core_x0 [expr {[$core xMin] / double($unit)}]
set core_y0 [expr {[$core yMin] / double($unit)}]
set core_x1 [expr {[$core xMax] / double($unit)}]
set core_y1 [expr {[$core yMax] / double($unit)}]

# Find the instances of one master, in name order
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "macros: no instance of $master"
  }
  return [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found]
}

# Snap a height to the tracks of the macro pins' layer, up or down, so that place_macro keeps it
proc on_pin_tracks {y direction} {
  global macro_pin_pitch_um
  set steps [expr {$y / $macro_pin_pitch_um}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$steps * $macro_pin_pitch_um}]
}

# Size of a master in um
proc master_size {master} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  return [list [expr {[$cell getWidth] / double($unit)}] [expr {[$cell getHeight] / double($unit)}]]
}

# Sample banks: upright and stacked on the west edge from the north, mirrored so that their pins face the input stage.
# Stacked banks keep a gap, because a pin wire at the corner of one bank otherwise breaks M4 spacing to the
# obstruction of the next.
lassign [master_size fakeram7_256x32] width height
set top [expr {$core_y1 + $macro_stack_gap_um}]
foreach inst [instances_of fakeram7_256x32] {
  set top [on_pin_tracks [expr {$top - $macro_stack_gap_um - $height}] down]
  place_macro -macro_name [$inst getName] -location [list $core_x0 $top] -orientation MY
}

# Forward banks: stacked from the north edge east of the forward unit, pins facing it
lassign [master_size fakeram7_128x64] width height
set west [expr {$core_x0 + $forward_bank_x_share * ($core_x1 - $core_x0)}]
set top [expr {$core_y1 + $macro_stack_gap_um}]
foreach inst [instances_of fakeram7_128x64] {
  set top [on_pin_tracks [expr {$top - $macro_stack_gap_um - $height}] down]
  place_macro -macro_name [$inst getName] -location [list $west $top] -orientation R0
}

# Reorder banks: stacked on the east edge above the pin band, pins facing the combiner
lassign [master_size fakeram_32x46] width height
set bottom [on_pin_tracks [expr {$core_y0 + $pin_band_um}] up]
foreach inst [instances_of fakeram_32x46] {
  place_macro -macro_name [$inst getName] -location [list [expr {$core_x1 - $width}] $bottom] -orientation R0
  set bottom [on_pin_tracks [expr {$bottom + $height + $macro_stack_gap_um}] up]
}

# Fix them and check that they lie in the core, unturned and apart
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    error "macros: [$inst getName] is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macros: [$inst getName] leaves the core"
  }
  foreach other $placed {
    set that [$other getBBox]
    if {[$box xMin] < [$that xMax] && [$that xMin] < [$box xMax] && [$box yMin] < [$that yMax] && [$that yMin] < [$box yMax]} {
      error "macros: [$inst getName] overlaps [$other getName]"
    }
  }
  lappend placed $inst
  puts [format "macros: %-36s %-16s %-4s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}]]
}

# Keep global placement out of a band on each macro's pin side, so that hold buffers for its inputs fit there later
foreach inst $placed {
  set master [$inst getMaster]
  set inputs 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set buffer [[ord::get_db] findMaster $hold_buffer]
  set area [expr {$hold_buffers_per_input * $inputs * [$buffer getWidth] * [$buffer getHeight] / double($unit) / $unit}]
  set box [$inst getBBox]
  set height [expr {([$box yMax] - [$box yMin]) / double($unit)}]
  set band [expr {int(ceil(($macro_row_halo_um + $area / $height / $hold_band_density) * $unit))}]
  if {[$inst getOrient] in {R0 MX}} {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $band}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $band}] [$box yMax]]
  }
  $blockage setSoft
  puts [format "macros: %-36s %3d inputs, hold band %.2f um" [$inst getName] $inputs [expr {$band / double($unit)}]]
}
