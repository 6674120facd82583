# Limonite-MAP ECO routing check
source flow/limonite_map/config.tcl
source flow/limonite_map/backend_config.tcl
source flow/lib/libraries.tcl
source flow/lib/stage.tcl
source flow/limonite_map/eco_patch.tcl
set released [expr {[info exists ::env(ECO_CHECK_RELEASED)] && $::env(ECO_CHECK_RELEASED)}]
set final [expr {[info exists ::env(ECO_CHECK_FINAL)] && $::env(ECO_CHECK_FINAL)}]
set released_markers $build_dir/reports/eco_check_released.rpt
set patched_markers $build_dir/reports/eco_check_drc.rpt

# Markers of the router's checker as type, layer and box, without the nets, which a patch may rename
proc marker_keys {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set keys {}
  foreach {- type box} [regexp -all -inline {violation type: ([^\n]*)\n[^\n]*\n\s*bbox = ([^\n]*)} $text] {
    dict incr keys "$type $box"
  }
  return $keys
}

# Check the whole die with the router's own checker, which reads every wire alike. Inside the routing
# sessions the router does not report a short between a wire that it routes and a FIXED wire, and on this ECO
# it left a new via on a kept M2 wire. The check runs in eight strips, since one check of the whole die took
# more than 48 GB. On the routing gcell grid of 0.57 um the checker reports about 800 markers on the released
# database, which sign-off passed, and on a 1.8 um grid a few. Only markers that the released database lacks
# count.
set check_gcell_um 1.8
proc check_die {file} {
  global check_gcell_um
  set block [ord::get_db_block]
  set die [$block getDieArea]

  # Check on a coarser gcell grid, and put the routing grid back before anything is written
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set step [expr {int($check_gcell_um * [$block getDbUnitsPerMicron])}]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step

  set strips 8
  set width [expr {([$die dx] + $strips - 1) / $strips}]
  set output [open $file w]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set left [expr {[$die xMin] + $strip * $width}]
    drt::check_drc -output_file $file.strip -box [list $left [$die yMin] [expr {$left + $width}] [$die yMax]]
    set channel [open $file.strip]
    puts -nonewline $output [read $channel]
    close $channel
  }
  close $output
  file delete $file.strip

  $grid resetGrid
  $grid addGridPatternX [lindex $grid_x 0] [llength $grid_x] [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  $grid addGridPatternY [lindex $grid_y 0] [llength $grid_y] [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
  if {[$grid getGridX] ne $grid_x || [$grid getGridY] ne $grid_y} {
    error "eco check: the routing gcell grid could not be restored"
  }
}

if {$released} {
  read_db $::env(RELEASED_DB)
  check_die $released_markers
  puts "eco check: [dict size [marker_keys $released_markers]] markers on the released database"
  exit
}
set report [open $build_dir/reports/eco.rpt a]
read_db $build_dir/eco.odb
set block [ord::get_db_block]
check_die $patched_markers
set known [marker_keys $released_markers]
set channel [open $patched_markers]
set text [read $channel]
close $channel
set new {}
foreach {marker type box} [regexp -all -inline {violation type: ([^\n]*)\n[^\n]*\n\s*bbox = ([^\n]*)} $text] {
  if {[dict exists $known "$type $box"]} continue
  lappend new $marker
}
note $report "eco check: [llength $new] markers that the released database lacks, of [regexp -all -line {^violation type:} $text]"
foreach marker $new {
  note $report "eco check: [regsub -all {\s+} $marker { }]"
}

# Take up every net that a new marker names and route them again, or stop when this is the last check
if {![llength $new]} {
  close $report
  exit
}
if {$final} {
  close $report
  error "eco check: [llength $new] new markers left after the last routing session"
}
set taken {}
foreach marker $new {
  foreach {- name} [regexp -all -inline {net:(\S+)} $marker] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      dict set taken $name $net
    }
  }
}
dict for {name net} $taken {
  odb::dbWire_destroy [$net getWire]
}
set channel [open $build_dir/eco_nets.txt a]
puts $channel [join [dict keys $taken] "\n"]
close $channel
write_fixed_def $build_dir/eco_patched.def $build_dir/eco_fixed.def
note $report "eco check: taking up [dict size $taken] nets for another routing session: [join [dict keys $taken] {, }]"
close $report
