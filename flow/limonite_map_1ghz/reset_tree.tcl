# Reset buffer tree from rst_n's input buffer

set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $build_dir/reports/reset_tree.rpt w]

# Collect the reset loads through the buffers and inverters that synthesis and placement put on rst_n, each
# load with its polarity, then remove those cells so that the tree alone drives the loads
set loads {0 {} 1 {}}
set repeaters {}
set nets [list [list [[$block findBTerm $reset_port] getNet] 0]]
while {[llength $nets]} {
  set nets [lassign $nets item]
  lassign $item net polarity
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $name]} {
      lappend nets [list [[$inst findITerm Y] getNet] [expr {$polarity ^ [string match INV* $name]}]]
      lappend repeaters $inst
    } else {
      set box [$inst getBBox]
      dict lappend loads $polarity [list $term [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
foreach inst $repeaters {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
note $report [format "reset tree: %d loads of rst_n, %d of its inverse, %d buffers and inverters removed" \
  [llength [dict get $loads 0]] [llength [dict get $loads 1]] [llength $repeaters]]

# Split items {object x y} in halves across the longer side of their box until each part has at most limit
proc bisect {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set items [lsort -integer -index $index $items]
  set half [expr {[llength $items] / 2}]
  return [concat [bisect [lrange $items 0 $half-1] $limit] [bisect [lrange $items $half end] $limit]]
}

# Place one driver at the centre of its loads and join them on a net of its own
set tree {}
proc drive {master name loads} {
  global block tree
  set xs [lmap item $loads { lindex $item 1 }]
  set ys [lmap item $loads { lindex $item 2 }]
  set x [expr {int(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2)}]
  set y [expr {int(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2)}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $net
  foreach item $loads {
    set term [lindex $item 0]
    if {[$term getNet] ne "NULL"} {
      $term disconnect
    }
    $term connect $net
  }
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend tree $inst
  return [list [$inst findITerm A] $x $y]
}

# Leaves: a buffer for each group of rst_n loads, an inverter for each group of loads of its inverse
set nodes {}
set count 0
foreach {polarity master} [list 0 $reset_leaf_buffer 1 $reset_leaf_inverter] {
  foreach group [bisect [dict get $loads $polarity] $reset_leaf_loads] {
    lappend nodes [drive $master reset_leaf_[incr count] $group]
  }
}
note $report "reset tree: level 1, $count leaf drivers of at most $reset_leaf_loads loads"

# Branches: a buffer for each group of nodes, level by level, until the input buffer can drive the rest
set level 1
while {[llength $nodes] > $reset_fanout} {
  incr level
  set count 0
  set nodes [lmap group [bisect $nodes $reset_fanout] { drive $reset_buffer reset_branch_${level}_[incr count] $group }]
  note $report "reset tree: level $level, $count branch buffers of at most $reset_fanout nodes"
}

# Root: rst_n's input buffer, on the core's edge beside the pin and alone on the port's net. Port buffering
# leaves a port that drives only a buffer as it is, and repair would remove that buffer, so the root and the
# port's net are kept from repair. The other cells of the tree stay free for repair to resize or remove as
# for other logic; marked untouchable, their nets stopped it (ODB-0372, ODB-0373).
set port [$block findBTerm $reset_port]
set pin [[lindex [$port getBPins] 0] getBBox]
set root [[lindex [drive $reset_root_buffer reset_root $nodes] 0] getInst]
$root setLocation [expr {([$pin xMin] + [$pin xMax] - [[$root getMaster] getWidth]) / 2}] [[$block getCoreArea] yMin]
[$root findITerm A] connect [$port getNet]
global_connect
$root setDoNotTouch 1
[$port getNet] setDoNotTouch 1
note $report "reset tree: root $reset_root_buffer at the $reset_port pin, driving [llength $nodes] nodes of level $level, [llength $tree] cells"
close $report
