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
  return [marker_text_keys $text]
}
proc marker_text_keys {text} {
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
  lassign [set_check_grid] grid grid_x grid_y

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

  restore_grid $grid $grid_x $grid_y
}

# Set the checking grid, and give the routing grid for restore_grid
proc set_check_grid {} {
  global check_gcell_um
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set step [expr {int($check_gcell_um * [$block getDbUnitsPerMicron])}]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
  return [list $grid $grid_x $grid_y]
}
proc restore_grid {grid grid_x grid_y} {
  $grid resetGrid
  $grid addGridPatternX [lindex $grid_x 0] [llength $grid_x] [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  $grid addGridPatternY [lindex $grid_y 0] [llength $grid_y] [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
  if {[$grid getGridX] ne $grid_x || [$grid getGridY] ne $grid_y} {
    error "eco check: the routing gcell grid could not be restored"
  }
}

# Check a box of 6 um around each marker again on the same grid, and keep the markers that this local check
# reports with the same type and box. A fault between two shapes, such as a via on another net's wire, lies
# inside that box with both shapes. The strip check also reports markers that depend on the box checked:
# on the 1.1 ECO it reported a same-net end-of-line space on M5 inside eco_net_138's own continuous M5 wire,
# which a check of the 6 um box around it did not report.
set confirm_halo_um 3.0
proc confirm_markers {markers file} {
  global confirm_halo_um
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($confirm_halo_um * $dbu)}]
  lassign [set_check_grid] grid grid_x grid_y
  set confirmed {}
  set output [open $file w]
  foreach marker $markers {
    if {![regexp {violation type: (.*?) srcs:.*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} \
        $marker - type x0 y0 x1 y1]} {
      error "eco check: cannot read the box of the marker $marker"
    }
    set box [list [expr {round($x0 * $dbu) - $halo}] [expr {round($y0 * $dbu) - $halo}] \
      [expr {round($x1 * $dbu) + $halo}] [expr {round($y1 * $dbu) + $halo}]]
    drt::check_drc -output_file $file.box -box $box
    set channel [open $file.box]
    set text [read $channel]
    close $channel
    puts -nonewline $output $text
    set keys [marker_text_keys $text]
    regexp {bbox = [^
]*} $marker found
    if {[dict exists $keys "$type [string range $found 7 end]"]} {
      lappend confirmed $marker
    }
  }
  close $output
  file delete $file.box
  restore_grid $grid $grid_x $grid_y
  return $confirmed
}

if {$released} {
  read_db $::env(RELEASED_DB)
  check_die $released_markers
  puts "eco check: [dict size [marker_keys $released_markers]] markers on the released database"
  exit
}
set report [open $build_dir/reports/eco.rpt a]
if {!$final && [file exists $build_dir/eco_check_clean]} {
  note $report "eco check: an earlier check of this stage found no confirmed marker"
  close $report
  exit
}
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
set new [lmap marker $new { regsub -all {\s+} $marker { } }]
set confirmed [confirm_markers $new $build_dir/reports/eco_check_local.rpt]
foreach marker $new {
  note $report "eco check: [expr {$marker in $confirmed ? {} : {not confirmed by the local check: }}]$marker"
}
note $report "eco check: [llength $confirmed] of [llength $new] confirmed by a check of the 6 um box around them"

# The checks between the routing sessions and the last check. A check between sessions that finds no confirmed
# marker ends the rounds: the checks after it, and the sessions, which route only a patch that a check wrote,
# have nothing to do. The last check stops on any confirmed marker.
set clean_flag $build_dir/eco_check_clean
if {$final} {
  close $report
  if {[llength $confirmed]} {
    error "eco check: [llength $confirmed] new markers left after the last routing session"
  }
  exit
}
if {![llength $confirmed]} {
  note $report "eco check: no confirmed marker, so no more routing sessions"
  close [open $clean_flag w]
  close $report
  exit
}

# Otherwise take up every net that a new marker names, confirmed or not, and every other signal net with a wire
# on a confirmed marker's layer within a halo around it. The router does not see corner spacing or an end of line
# against a FIXED wire: taken up only by its own name, net2652 was rerouted beside the next wire of the same
# row of register-file nets, u_branch_rf.entry[1207] after entry[1167], and failed there again.
set marker_halo_um 0.25
set dbu [$block getDbUnitsPerMicron]
set taken {}
set channel [open $build_dir/eco_markers.txt w]
set index 0
foreach marker $new {
  foreach {- name} [regexp -all -inline {net:(\S+)} $marker] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      dict set taken $name $net
    }
  }
  if {$marker ni $confirmed} continue
  if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $marker - \
      x0 y0 x1 y1 layer]} {
    error "eco check: cannot read the box and layer of the marker $marker"
  }
  if {[regexp {^M(\d+)$} $layer - level]} {
    set layers [list M$level]
  } elseif {[regexp {^V(\d+)$} $layer - level]} {
    set layers [list M$level M[expr {$level + 1}]]
  } else {
    error "eco check: the marker $marker lies on $layer, which is no metal or via layer"
  }
  puts $channel "marker[incr index] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}]\
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] $layers"
}
close $channel
write_def $build_dir/eco_halo.def
puts [exec python3 flow/limonite_map/eco_overlaps.py --def $build_dir/eco_halo.def \
  --cells $build_dir/eco_markers.txt --margin [expr {round($marker_halo_um * $dbu)}] \
  --output $build_dir/eco_halo.txt]
file delete $build_dir/eco_halo.def
set channel [open $build_dir/eco_halo.txt]
set halo [split [string trim [read $channel]] "\n"]
close $channel
set near 0
foreach name $halo {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco check: the halo search named $name, which is no net"
  }
  if {[dict exists $taken $name] || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  dict set taken $name $net
  incr near
}
dict for {name net} $taken {
  odb::dbWire_destroy [$net getWire]
}
set channel [open $build_dir/eco_nets.txt a]
puts $channel [join [dict keys $taken] "\n"]
close $channel
write_fixed_def $build_dir/eco_patched.def $build_dir/eco_fixed.def
note $report "eco check: taking up [dict size $taken] nets for another routing session, $near of them other signal nets with a wire\
  within $marker_halo_um um of a confirmed marker: [join [dict keys $taken] {, }]"
close $report
