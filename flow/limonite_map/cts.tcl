# Limonite-MAP clock tree
source flow/limonite_map/config.tcl
source flow/limonite_map/backend_config.tcl
source flow/lib/libraries.tcl
source flow/lib/stage.tcl
open_stage place {SS FF}
set report [open $build_dir/reports/cts.rpt w]
set block [ord::get_db_block]

# Cut the SRAM clock pins from their nets, so that the tree builder makes no separate macro tree
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set term [$inst findITerm $macro_clock_pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "clock: [$inst getName] has no clock net on $macro_clock_pin"
  }
  lappend macro_clocks [list $inst [[$term getNet] getName]]
  $term disconnect
}
note $report "clock: [llength $macro_clocks] SRAM clock pins cut before the tree"

# Build the tree at SS, through the clock gates, with wires estimated on M5 and buffers along long trunk wires
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter_um -distance_between_buffers $cts_buffer_distance_um \
  -dont_use_dummy_load -repair_clock_nets

# Find the leaf buffers below a net that clock registers, without passing a clock gate
proc register_leaves {net} {
  set leaves {}
  set registers 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[is_tree_cell $master]} {
      set output [lindex [lmap other [$inst getITerms] { if {[$other isOutputSignal]} { set other } else continue }] 0]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        set below [register_leaves [$output getNet]]
        if {[llength $below] && [lindex $below 0] eq "self"} {
          lappend leaves $inst
        } else {
          lappend leaves {*}$below
        }
      }
    } elseif {![$master isBlock] && ![is_clock_gate $master]} {
      incr registers
    }
  }
  return [expr {$registers ? [list self] : $leaves}]
}

# Join each SRAM clock pin to the register tree on a strong leaf buffer of its own, beside the pin. Feed it from the
# net that feeds the nearest register leaf buffer, so that the SRAM is clocked at the depth of the registers around it.
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
foreach pair $macro_clocks {
  lassign $pair inst net_name
  set term [$inst findITerm $macro_clock_pin]
  set pin [$term getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set leaves [lsearch -all -inline -not [register_leaves [$block findNet $net_name]] self]
  if {![llength $leaves]} {
    error "clock: no register leaf buffer below $net_name for [$inst getName]"
  }
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set feed [[lindex [lmap other [$nearest getITerms] { if {[$other isInputSignal]} { set other } else continue }] 0] getNet]

  # Place the buffer just outside the row halo on the pin side
  set box [$inst getBBox]
  set gap [expr {int(($macro_row_halo_um + $macro_clock_gap_um) * $unit)}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $gap - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  set name "clkbuf_[string map {. _} [$inst getName]]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $term connect $net
  $buffer setLocation $x [expr {$pin_y - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  note $report [format "clock: %s on %s, fed from %s beside %s (%.1f um away)" [$inst getName] $name [$feed getName] \
    [$nearest getName] [expr {$best / double($unit)}]]
}
global_connect
detailed_placement

# Count port budgets from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints $flow_sdc
estimate_parasitics -placement

# Report insertion, skew and clock-pin slew at SS right after the tree
note $report "clock tree before repair, SS"
report_clock_tree $report
report_clock_skew -setup > $build_dir/reports/cts_skew.rpt

# Repair setup, then hold at SS and FF, leaving room for the SRAM inputs' hold buffers
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_percent
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_repair_buffer_percent
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing, the tree after repair, fill and flavours
note $report "after repair"
foreach corner {ss ff} {
  report_path_groups $report $corner
  report_hold $report $corner
}
report_clock_tree $report
report_fill $report
set share [report_cells $report]
close $report
report_checks -corner ss -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/reports/cts_paths.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/reports/cts_hold_paths.rpt
close_stage cts
if {$share > $max_fast_vt_share} {
  error "cts: [format %.1f%% [expr {100 * $share}]] of cells are fast flavour"
}
