# Limonite-MAP functional ECO on the released routed database
source flow/limonite_map/config.tcl
source flow/limonite_map/backend_config.tcl
source flow/lib/libraries.tcl
source flow/lib/stage.tcl
source flow/limonite_map/eco_patch.tcl
package require json
set ::clock_tree_built 1
set released_db $::env(RELEASED_DB)
set released_spef $::env(RELEASED_SPEF)
set cones_file $::env(ECO_CONES)
set released_chains $::env(RELEASED_CHAINS)

# Extra hold margin at the new paths, whose wires are estimated until they are routed: the extracted
# released paths kept 7 ps at FF, and a new one must not come in below them
set eco_new_hold_margin_ps 10

read_db $released_db
read_libraries {SS FF}
read_constraints $flow_sdc
set_parasitic_layers
set_dont_use $dont_use
file mkdir $build_dir/reports
set report [open $build_dir/reports/eco.rpt w]
file delete -force $build_dir/eco_fixed.def $build_dir/eco_patched.def $build_dir/eco.guide $build_dir/eco_nets.txt \
  $build_dir/eco_second_round $build_dir/eco_check_clean
set block [ord::get_db_block]
set db [ord::get_db]
note $report "eco: released database $released_db"

# Time the routed wires from the released extraction; the nets that the patch makes are estimated
foreach corner {ss ff} {
  read_spef -corner $corner $released_spef
}
eco_figures $report "released" /dev/null

# Note each cell's master and place before the patch
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set channel [open $cones_file]
set cones [json::json2dict [read $channel]]
close $channel
set cells [dict get $cones cells]
set cone_nets [dict get $cones nets]
note $report "eco: [llength [dict get $cones changed]] changed and [llength [dict get $cones new_registers]] new registers, [dict size $cells] cells in their cones"
global_route -start_incremental

# Name of a netlist object in the database, which keeps the Verilog reader's escaped brackets
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Scan twin of a plain flop, as the floorplan stage swaps them
proc eco_master {type} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $type -> drive vt]} {
    set type SDFHx${drive}_ASAP7_75t_$vt
  }
  set master [[ord::get_db] findMaster $type]
  if {$master eq "NULL"} {
    error "eco: no master $type"
  }
  return $master
}

# Create the cone's cells, registers under their synthesis names and gates under a prefix of their own
set created {}
dict for {name cell} $cells {
  set inst_name [db_name [expr {[dict get $cell kind] eq "register" ? $name : "eco_[string trim $name _]"}]]
  if {[$block findInst $inst_name] ne "NULL"} {
    error "eco: $inst_name exists in the released database"
  }
  dict set created $name [odb::dbInst_create $block [eco_master [dict get $cell type]] $inst_name]
}

# Nets of the patched netlist in the database: a kept register's or macro's output as it is, a gate's
# output as a new net. Ports wait for placement, which decides the branch of their buffer tree.
set resolved {}
set port_pins {}
set net_count 0
proc eco_net {bit} {
  global block cone_nets created resolved net_count
  if {[dict exists $resolved $bit]} {
    return [dict get $resolved $bit]
  }
  set entry [dict get $cone_nets $bit]
  set leaf [dict get $entry leaf]
  if {$leaf ne "null" && [lindex $leaf 0] in {register macro}} {
    lassign $leaf - name pin
    if {[dict exists $created $name]} {
      set inst [dict get $created $name]
    } else {
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        error "eco: leaf $name is not in the released database"
      }
    }
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "eco_net_[incr net_count]"]
      $term connect $net
    }
  } elseif {$leaf eq "null"} {
    set net [odb::dbNet_create $block "eco_net_[incr net_count]"]
    lassign [dict get $entry driver] name pin
    [[dict get $created $name] findITerm $pin] connect $net
  } else {
    error "eco: net $bit is a [lindex $leaf 0] leaf, which the stage connects after placement"
  }
  dict set resolved $bit $net
  return $net
}
dict for {name cell} $cells {
  set inst [dict get $created $name]
  dict for {pin connection} [dict get $cell pins] {
    lassign $connection direction bit
    set leaf [dict get [dict get $cone_nets $bit] leaf]
    if {$leaf ne "null" && [lindex $leaf 0] eq "port"} {
      lappend port_pins [list $inst $pin [lindex $leaf 1]]
    } elseif {$leaf ne "null" && [lindex $leaf 0] eq "const"} {
      error "eco: $name/$pin is tied to [lindex $leaf 1], which the stage does not make"
    } elseif {$direction eq "input"} {
      [$inst findITerm $pin] connect [eco_net $bit]
    } else {
      eco_net $bit
    }
  }
}

# Move each changed register's inputs to the new cones, keeping a pin whose port net stays the same
set old_nets {}
set moved_pins 0
foreach sink [dict get $cones sinks] {
  set inst [$block findInst [db_name [dict get $sink cell]]]
  if {$inst eq "NULL"} {
    error "eco: changed register [dict get $sink cell] is not in the released database"
  }
  set term [$inst findITerm [dict get $sink pin]]
  set leaf [dict get [dict get $cone_nets [dict get $sink net]] leaf]
  if {$leaf ne "null" && [lindex $leaf 0] eq "port"} {
    continue
  }
  set old [$term getNet]
  set new [eco_net [dict get $sink net]]
  if {$old eq $new} continue
  if {$old ne "NULL"} {
    $term disconnect
    dict set old_nets [$old getName] 1
  }
  $term connect $new
  incr moved_pins
}
note $report "eco: [dict size $created] cells created, $moved_pins register inputs moved to new cones"

# Place each new cell at the mean of the placed pins on its nets, a few rounds so that chains of new
# cells settle between their ends
proc pin_point {term} {
  set inst [$term getInst]
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    return {}
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set news [dict values $created]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $news {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set point [pin_point $other]
        if {[llength $point]} {
          lappend xs [lindex $point 0]
          lappend ys [lindex $point 1]
        }
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $news {
  if {[$inst getPlacementStatus] ni {PLACED}} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

# Nets of a port's buffer tree, walking down through plain buffers
proc port_tree {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set tree [list $net]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach term [[lindex $tree $index] getITerms] {
      if {[$term isInputSignal] && [regexp {^BUF} [[[$term getInst] getMaster] getName]]} {
        foreach out [[$term getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend tree [$out getNet]
          }
        }
      }
    }
  }
  return $tree
}

# Distance from a cell to a pin
proc distance {inst term} {
  set point [pin_point $term]
  lassign [$inst getLocation] x y
  return [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
}

# Connect each port pin of a new cell to the net of the nearest kept pin on that port's tree: the reset
# and scan enable branches, and for the clock the leaf net of the nearest clock gate
set trees {}
foreach entry $port_pins {
  lassign $entry inst pin port
  if {![dict exists $trees $port]} {
    dict set trees $port [port_tree $port]
  }
  set best ""
  set best_distance inf
  foreach net [dict get $trees $port] {
    if {[$net getName] eq $port && [llength [dict get $trees $port]] > 1} continue
    foreach term [$net getITerms] {
      if {![$term isInputSignal] || [$term getInst] in $news} continue
      if {$port eq "clk" && ![is_clock_gate [[$term getInst] getMaster]]} continue
      set length [distance $inst $term]
      if {$length < $best_distance} {
        set best_distance $length
        set best $net
      }
    }
  }
  if {$best eq ""} {
    error "eco: no branch of $port for [$inst getName]/$pin"
  }
  [$inst findITerm $pin] connect $best
  note $report "eco: [$inst getName]/$pin on [$best getName] ($port)"
}

# Scan flops of the new registers: enable from the nearest scan flop's enable net
set new_flops [lsort [lmap inst $news { expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
set enable_tree [port_tree scan_en]
foreach flop $new_flops {
  set best ""
  set best_distance inf
  foreach net $enable_tree {
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getName] ne "SE" || ![string match SDF* [[[$term getInst] getMaster] getName]]} continue
      if {[$term getInst] in $news} continue
      set length [distance $flop $term]
      if {$length < $best_distance} {
        set best_distance $length
        set best $net
      }
    }
  }
  [$flop findITerm SE] connect $best
}

# Scan flop fed from a flop's output through plain buffers, and the pin that it feeds
proc scan_successor {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "SI"} {
        return $term
      }
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return ""
}

# Scan input of a chain's first flop, walking up from a flop through plain buffers and scan flops
proc scan_chain_of {flop} {
  set steps 0
  set term [$flop findITerm SI]
  while {[incr steps] < 10000} {
    set net [$term getNet]
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        return $chain
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set term [$inst findITerm A]
    } else {
      set term [$inst findITerm SI]
    }
    if {$term eq "NULL"} {
      break
    }
  }
  error "eco: no scan input above [$flop getName]"
}

# Put the new flops on the chain of the nearest kept scan flop, right after it, in a nearest-neighbour order
set centre_x [expr {[tcl::mathop::+ {*}[lmap flop $new_flops { lindex [$flop getLocation] 0 }]] / [llength $new_flops]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap flop $new_flops { lindex [$flop getLocation] 1 }]] / [llength $new_flops]}]
set anchor ""
set best_distance inf
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || $inst in $news} continue
  if {[scan_successor $inst] eq ""} continue
  lassign [$inst getLocation] x y
  set length [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$length < $best_distance} {
    set best_distance $length
    set anchor $inst
  }
}
set chain [scan_chain_of $anchor]
set successor [scan_successor $anchor]
set chain_net [$successor getNet]
$successor disconnect
set order {}
set left $new_flops
set here $anchor
while {[llength $left]} {
  set best ""
  set best_distance inf
  lassign [$here getLocation] hx hy
  foreach flop $left {
    lassign [$flop getLocation] x y
    set length [expr {abs($x - $hx) + abs($y - $hy)}]
    if {$length < $best_distance} {
      set best_distance $length
      set best $flop
    }
  }
  lappend order $best
  set left [lsearch -all -inline -not -exact $left $best]
  set here $best
}
set previous_net $chain_net
foreach flop $order {
  [$flop findITerm SI] connect $previous_net
  set previous_net [[$flop findITerm QN] getNet]
}
$successor connect $previous_net
note $report "eco: [llength $order] new flops on scan chain $chain after [$anchor getName], before [[$successor getInst] getName]"

# Chain lengths for the scan flush, the chain that took the flops longer by their number
set input [open $released_chains]
set output [open $build_dir/reports/scan_chains.rpt w]
while {[gets $input line] >= 0} {
  if {[regexp {^scan chain (\d+): (\d+) flops(.*)$} $line -> number length rest] && $number == $chain} {
    set line "scan chain $number: [expr {$length + [llength $order]}] flops$rest"
  }
  puts $output $line
}
close $input
close $output

# Remove the gates that the moved inputs leave without a load, and then theirs
set removed {}
set work [dict keys $old_nets]
while {[llength $work]} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads [llength [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]]
  if {$loads} continue
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TIE|TAP)} [$master getName]]} continue
  if {[llength [lmap term [$inst getITerms] { expr {[$term isOutputSignal] && [$term getNet] ne "NULL" && [$term getNet] ne $net ? $term : [continue]} }]]} continue
  foreach term [$inst getITerms] {
    set input_net [$term getNet]
    if {[$term isInputSignal] && $input_net ne "NULL" && ![$input_net isSpecial]} {
      lappend work [$input_net getName]
      dict set old_nets [$input_net getName] 1
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  dict unset old_nets [$net getName]
  odb::dbNet_destroy $net
}
note $report "eco: [llength $removed] cells removed without a load"
set channel [open $build_dir/reports/eco_removed.txt w]
puts $channel [join [lsort $removed] "\n"]
close $channel

# Legalise only the new cells: lock the others around detailed placement
proc legalise {} {
  global block before
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalise

# Repair the new paths. Extra hold uncertainty on the clock pins of new and changed registers and of the
# chain's next flop asks the hold repair for a margin there, since their wires are only estimated until
# routing. Other paths are repaired only where they fail.
set margin_pins {}
foreach inst [concat $news [lmap name [dict get $cones changed] { $block findInst [db_name $name] }] [list [$successor getInst]]] {
  set pin [sta::find_pin [$inst getName]/CLK]
  if {$pin ne "NULL" && $pin ne ""} {
    lappend margin_pins $pin
  }
}
note $report "eco: hold margin of $eco_new_hold_margin_ps ps at [llength $margin_pins] clock pins"
set_clock_uncertainty -hold [expr {$clock_hold_uncertainty_ps + $eco_new_hold_margin_ps}] $margin_pins
repair_design
foreach value {0 1} {
  set_case_analysis $value [get_ports scan_en]
  if {$value == 0} {
    repair_timing -setup -setup_margin 0 -repair_tns $repair_tns_percent
  }
  repair_timing -hold -hold_margin 0 -max_buffer_percent $hold_repair_buffer_percent
  unset_case_analysis [get_ports scan_en]
}
unset_clock_uncertainty -hold $margin_pins
legalise

# Stop if legalisation or repair moved or resized a cell that the patch left alone
set changed_cells {}
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed_cells $inst
    continue
  }
  lassign [dict get $before $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    lappend changed_cells $inst
    incr resized
    note $report "eco: $name resized from $master to [[$inst getMaster] getName]"
  } elseif {$location ne [$inst getLocation]} {
    note $report "eco: $name moved although unchanged"
    incr moved
  }
}
if {$moved} {
  error "eco: $moved unchanged cells moved"
}
note $report "eco: [expr {[llength $changed_cells] - $resized}] cells added, [llength $removed] removed, $resized resized, 0 moved"

# Take up the wires of every net on a new or resized cell and of every net that lost a pin, and route
# their guides
set nets {}
foreach inst $changed_cells {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name [concat [dict keys $old_nets] [list [$chain_net getName]]] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set nets $name $net
  }
}
set own [dict size $nets]

# Take up as well every kept wire that crosses a new or resized cell on M1 or M2, which cells use inside.
# The router does not check a FIXED wire against a cell's own metal, and LVS found such wires shorted
# through new flops.
set channel [open $build_dir/eco_cells.txt w]
foreach inst $changed_cells {
  set box [$inst getBBox]
  puts $channel "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $channel
write_def $build_dir/eco_overlap.def
puts [exec python3 flow/limonite_map/eco_overlaps.py --def $build_dir/eco_overlap.def \
  --cells $build_dir/eco_cells.txt --layers M1 M2 --output $build_dir/eco_crossing.txt]
file delete $build_dir/eco_overlap.def
set channel [open $build_dir/eco_crossing.txt]
set crossing [read $channel]
close $channel
foreach name [split [string trim $crossing] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: the overlap search named $name, which is no net"
  }
  dict set nets $name $net
}
note $report "eco: [expr {[dict size $nets] - $own}] kept nets more, whose wires cross new or resized cells"
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
note $report "eco: [dict size $nets] nets to reroute"
set channel [open $build_dir/eco_nets.txt w]
puts $channel [join [lsort [dict keys $nets]] "\n"]
close $channel

# Hand the patch to the routing session, every kept wire FIXED
write_guides $build_dir/eco.guide
write_fixed_def $build_dir/eco_patched.def $build_dir/eco_fixed.def
close $report
puts "stage eco: patch written to $build_dir/eco_fixed.def"
