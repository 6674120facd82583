# Floorplan and scan targets on the placed database
source flow/limonite_map/config.tcl
source flow/lib/libraries.tcl
source flow/lib/stage.tcl
source flow/limonite_map/outline.tcl

set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/floorplan.odb"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build_dir/global_place.odb"}]
set failures 0

# tolerances of the checks
set fill_tolerance 0.01
set flush_tolerance_um 0.3

# Print one check's verdict
proc verdict {name passed detail} {
  global failures
  puts [format "%-4s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

# Convert database units to um
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Fill at the floorplan: cells after synthesis and scan, and macros, over the core
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set dbu [[$floorplan getTech] getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core [$block getCoreArea]
set fill [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
verdict fill [expr {abs($fill - $target_utilization) <= $fill_tolerance}] \
  [format "%.1f%% of the core at the floorplan (target %.0f%%)" [expr {100 * $fill}] [expr {100 * $target_utilization}]]

# Everything else on the placed database
read_db $placed_db
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "check_floorplan: $placed_db"

# Outline: the settings' core, a 2:1 rectangle
set shape [expr {double([$core dx]) / [$core dy]}]
set outline [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set drift [tcl::mathfunc::max {*}[lmap have $outline want $core_area { expr {abs($have - $want)} }]]
verdict outline [expr {abs($shape - $aspect_ratio) <= 0.01 * $aspect_ratio && $drift < 0.3}] \
  [format "core %.3f x %.3f um, %.3f:1" [um [$core dx]] [um [$core dy]] $shape]

# Macros: unturned, inside the core, flush with an edge or clear of it, out of the pin band, with halos and hold bands
set pins_x {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    lappend pins_x [um [[$pin getBBox] xMin]]
  }
}
set band_west [tcl::mathfunc::min {*}$pins_x]
set band_east [tcl::mathfunc::max {*}$pins_x]
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  verdict orientation [expr {[$inst getOrient] in {R0 MX MY R180}}] "$name [$inst getOrient]"

  # Rows beside a macro must reach it or keep their length, so its gaps along the rows are none or wide
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set gaps [list [um [expr {[$box xMin] - [$core xMin]}]] [um [expr {[$core xMax] - [$box xMax]}]]]
  foreach other $macros {
    set that [$other getBBox]
    if {$other eq $inst || [$that yMin] >= [$box yMax] || [$box yMin] >= [$that yMax]} continue
    lappend gaps [um [expr {max([$that xMin] - [$box xMax], [$box xMin] - [$that xMax])}]]
  }
  set short [lmap gap $gaps { if {$gap > $flush_tolerance_um && $gap < $macro_edge_gap_um} { set gap } else continue }]
  set banded [expr {[um [$box yMin]] - [um [$core yMin]] < $pin_band_um && [um [$box xMax]] > $band_west && [um [$box xMin]] < $band_east}]
  verdict placement [expr {$inside && ![llength $short] && !$banded}] \
    [format "%s at %.2f %.2f, gaps along the rows %s um" $name [um [expr {[$box xMin] - [$core xMin]}]] [um [expr {[$box yMin] - [$core yMin]}]] [lmap gap $gaps { format %.2f $gap }]]

  # No row within the halo, and one hold band the height of the macro on its pin side
  set rows 0
  set halo [expr {int($macro_row_halo_um * $dbu) - 1}]
  foreach row [$block getRows] {
    set cut [$row getBBox]
    if {[$cut xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$cut xMax] && [$cut yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$cut yMax]} {
      incr rows
    }
  }
  set side [expr {[$inst getOrient] in {R0 MX} ? [$box xMin] : [$box xMax]}]
  set bands 0
  foreach area $soft {
    if {([$area xMin] == $side || [$area xMax] == $side) && [$area yMin] == [$box yMin] && [$area yMax] == [$box yMax]} {
      incr bands
    }
  }
  verdict keep-out [expr {$rows == 0 && $bands == 1}] "$name: $rows rows within the halo, $bands hold band on its pin side"
}
verdict macros [expr {[llength $macros] == 8}] "[llength $macros] macros"

# Pins: all on the south edge, west to east in the interface's order
set expected {}
foreach {port order} $pin_order {
  if {$order eq "-"} {
    lappend expected $port
  } else {
    lappend expected {*}[lsort -command [list compare_bits $order] [lmap one [get_ports "$port\[*\]"] { get_full_name $one }]]
  }
}
set south 0
set last -1
set ordered 1
foreach name $expected {
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [$pin getBBox]
  if {[$box yMin] == [$die yMin]} {
    incr south
  }
  if {[$box xMin] <= $last} {
    set ordered 0
    puts "     $name lies west of the pin before it"
  }
  set last [$box xMin]
}
verdict pins [expr {$south == [llength $expected] && $ordered && [llength $expected] == [llength [$block getBTerms]] - 2}] \
  "[llength $expected] signal pins, $south on the south edge, [expr {$ordered ? "in order" : "out of order"}]"

# Layers: signals up to M7, supply straps and pins on M8 and M9
set top_signal [[[ord::get_db_tech] findLayer $max_signal_layer] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {([$bterm getSigType] in {POWER GROUND}) != ($level > $top_signal)} {
        incr high
        puts "     [$bterm getName] has a pin on [[$shape getTechLayer] getName]"
      }
    }
  }
}
set supply_layers {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia]} {
        lappend supply_layers [[$shape getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict layers [expr {$high == 0 && $max_signal_layer eq "M7" && "M8" in $supply_layers && "M9" in $supply_layers}] \
  "signals up to $max_signal_layer, supply on $supply_layers, $high pins on the wrong layers"

# Scan: every flop a scan flop, and the chains complete and balanced
set plain 0
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set flops [$inst getName] 0
  } elseif {[regexp {^(DFF|SDF|ASYNC)} $master]} {
    incr plain
  }
}
verdict scan-flops [expr {$plain == 0 && [dict size $flops]}] "[dict size $flops] scan flops, $plain other flops"

# Follow a net through buffers and inverters to the scan inputs and outputs it reaches
proc scan_loads {net} {
  set found {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[[$term getMTerm] getName] eq "SI"} {
      lappend found [$inst getName]
    } elseif {[$term isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$out getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

set lengths {}
set complete 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while {$length <= [dict size $flops]} {
    set next [lmap load [scan_loads $net] { if {[string match scan_out* $load] || [dict exists $flops $load]} { set load } else continue }]
    if {[llength $next] != 1} break
    set next [lindex $next 0]
    if {[string match scan_out* $next]} {
      set end $next
      break
    }
    dict incr flops $next
    incr length
    set net [[[$block findInst $next] findITerm QN] getNet]
  }
  lappend lengths $length
  if {$end eq "scan_out\[$chain\]"} {
    incr complete
  } else {
    puts "     chain $chain breaks after $length flops"
  }
}
set once [llength [lmap {name count} $flops { if {$count == 1} { set name } else continue }]]
verdict scan-chains [expr {$complete == $scan_chains && $once == [dict size $flops] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
  "$complete of $scan_chains chains from scan_in to scan_out, lengths $lengths, $once of [dict size $flops] flops on exactly one"

puts "check_floorplan: $failures failed"
if {$failures} {
  exit 1
}
