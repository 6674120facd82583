# Placement picture by unit
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# units by instance name, in the order of the data flow, with their colours
set units {
  input        {^u_input\.}                                 {31 119 180}  "input stage"
  subset       {^u_subset_metric\.}                         {23 190 207}  "subset metric unit"
  registers    {^u_branch_rf\.}                             {255 127 14}  "branch-metric register file"
  tags         {^u_tag_store\.}                             {140 86 75}   "slot tag store"
  forward      {^u_forward\.}                               {214 39 40}   "forward recursion"
  acquisition  {^u_acquisition\.}                           {44 160 44}   "acquisition recursion"
  backward     {^u_backward\.}                              {148 103 189} "backward recursion"
  combiner     {^u_combiner\.}                              {227 119 194} "LLR combiner"
  control      {^u_(window|config)\.}                       {188 189 34}  "window control and configuration"
  outputs      {^out_\w+_q}                                 {57 59 121}   "output registers"
  memories     {^u_(sample_delay|forward_metric|reorder)\.} {127 127 127} "SRAM wrappers"
  other        {}                                           {199 199 199} "clock tree, port buffers, others"
}
set colour_index {}
set palette [list {255 255 255} {242 242 242} {0 0 0}]
foreach {unit pattern colour label} $units {
  dict set colour_index $unit [llength $palette]
  lappend palette $colour
}

# Take each cell's unit from its instance name, and each SRAM's from its wrapper. Clock-tree and port buffers stay apart.
set cells {}
set unit_of {}
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    dict set unit_of $inst memories
    lappend queue $inst
    continue
  }
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  lappend cells $inst
  if {[regexp {^(clkbuf|clkload|input|output)\d|^clkbuf_} $name]} {
    dict set unit_of $inst other
    continue
  }
  foreach {unit pattern colour label} $units {
    if {$pattern ne "" && [regexp $pattern $name]} {
      dict set unit_of $inst $unit
      lappend queue $inst
      break
    }
  }
}
set named [llength $queue]
puts "units: [llength $cells] standard cells, $named cells and SRAMs named by their unit"

# Flat synthesis names combinational cells by number. Give each the unit of the nearest register, gate or
# SRAM that its output reaches, walking back from the named cells breadth first, and never along clock pins.
set driver_of {}
for {set next 0} {$next < [llength $queue]} {incr next} {
  set inst [lindex $queue $next]
  set unit [dict get $unit_of $inst]
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [[$term getMTerm] getSigType] eq "CLOCK"} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {![dict exists $driver_of $net]} {
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
          break
        }
      }
      dict set driver_of $net $driver
    }
    set driver [dict get $driver_of $net]
    if {$driver eq "" || [dict exists $unit_of $driver] || [[$driver getMaster] isBlock]} continue
    dict set unit_of $driver $unit
    lappend queue $driver
  }
}
set loose 0
foreach inst $cells {
  if {![dict exists $unit_of $inst]} {
    dict set unit_of $inst other
    incr loose
  }
}
puts "units: [expr {[llength $queue] - $named}] more by connectivity, $loose reach no named cell"

# Count cells and area of each unit
set count {}
set area {}
foreach inst $cells {
  set unit [dict get $unit_of $inst]
  set master [$inst getMaster]
  dict incr count $unit
  dict set area $unit [expr {([dict exists $area $unit] ? [dict get $area $unit] : 0.0) \
    + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
puts [format "%-34s %-14s %8s %10s" unit colour cells "area (um2)"]
foreach {unit pattern colour label} $units {
  if {![dict exists $count $unit]} continue
  puts [format "%-34s %-14s %8d %10.1f" $label $colour [dict get $count $unit] [dict get $area $unit]]
}
puts [format "%-34s %-14s %8d %10.1f" total "" [llength $cells] [tcl::mathop::+ {*}[dict values $area]]]

# Blank raster of the die, one palette index a pixel, rows from north to south
set die [$block getDieArea]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
set scale [expr {double($width) / [$die dx]}]
set height [expr {int(round([$die dy] * $scale))}]
set rows [lrepeat $height [string repeat [format %c 0] $width]]

# Fill a box in database units with one palette index
proc fill_box {x0 y0 x1 y1 index} {
  global rows scale die width height
  set left [expr {max(0, int(round(($x0 - [$die xMin]) * $scale)))}]
  set right [expr {min($width - 1, max($left, int(round(($x1 - [$die xMin]) * $scale)) - 1))}]
  set top [expr {max(0, $height - int(round(($y1 - [$die yMin]) * $scale)))}]
  set bottom [expr {min($height - 1, max($top, $height - int(round(($y0 - [$die yMin]) * $scale)) - 1))}]
  set span [string repeat [format %c $index] [expr {$right - $left + 1}]]
  for {set y $top} {$y <= $bottom} {incr y} {
    lset rows $y [string replace [lindex $rows $y] $left $right $span]
  }
}

# Outline a box with lines of the given width in pixels
proc outline_box {x0 y0 x1 y1 index pixels} {
  global scale
  set line [expr {$pixels / $scale}]
  fill_box $x0 $y0 $x1 [expr {$y0 + $line}] $index
  fill_box $x0 [expr {$y1 - $line}] $x1 $y1 $index
  fill_box $x0 $y0 [expr {$x0 + $line}] $y1 $index
  fill_box [expr {$x1 - $line}] $y0 $x1 $y1 $index
}

# Draw the core, the cells by unit, the SRAMs as outlines and the pins as ticks on the edge
set core [$block getCoreArea]
fill_box [$core xMin] [$core yMin] [$core xMax] [$core yMax] 1
foreach inst $cells {
  set box [$inst getBBox]
  fill_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] [dict get $colour_index [dict get $unit_of $inst]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  fill_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0
  outline_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] 2 2
}
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL"} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      fill_box [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + 6 / $scale}] 2
    }
  }
}
outline_box [$die xMin] [$die yMin] [$die xMax] [$die yMax] 2 1
puts "picture: drew [llength $cells] cells in $width x $height pixels"

# Write an 8-bit palette PNG
proc png_chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set pixels ""
foreach row $rows {
  append pixels [format %c 0] $row
}
set colours ""
foreach colour $palette {
  append colours [binary format ccc {*}$colour]
}
set channel [open $::env(PICTURE) w]
fconfigure $channel -translation binary
puts -nonewline $channel [binary format c8 {137 80 78 71 13 10 26 10}]
puts -nonewline $channel [png_chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
puts -nonewline $channel [png_chunk PLTE $colours]
puts -nonewline $channel [png_chunk tEXt "Software[format %c 0]flow/lib/unit_picture.tcl"]
puts -nonewline $channel [png_chunk IDAT [zlib compress [encoding convertto iso8859-1 $pixels] 9]]
puts -nonewline $channel [png_chunk IEND ""]
close $channel
puts "picture: wrote $::env(PICTURE)"
