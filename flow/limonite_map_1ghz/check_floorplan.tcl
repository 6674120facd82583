# Limonite-MAP 1 GHz grade floorplan and scan targets
source flow/limonite_map_1ghz/released.tcl
source flow/limonite_map/config.tcl
source flow/limonite_map/backend_config.tcl
source flow/lib/libraries.tcl
source flow/lib/stage.tcl

set floorplan_db $::env(FLOORPLAN_DB)
set placed_db $::env(PLACED_DB)
set routed_db [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : ""}]
set released_db $::env(RELEASED_DB)
set failures 0

# Print one check's verdict
proc verdict {name passed detail} {
  global failures
  puts [format "%-4s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

# Open a database of its own and give its block
proc open_block {path} {
  if {![file exists $path]} {
    puts "FAIL check_floorplan: missing $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# Fill: standard cells and macros over the core, without taps, fill and decap
proc fill_of {block} {
  set unit [[$block getTech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  }
  set core [$block getCoreArea]
  return [expr {$area / ([$core dx] * double([$core dy]) / $unit / $unit)}]
}

# Die and core exactly those of the released power-grid database
set released [open_block $released_db]
set placed [open_block $placed_db]
foreach {kind method} {die getDieArea core getCoreArea} {
  set have [$placed $method]
  set want [$released $method]
  set same [expr {[$have xMin] == [$want xMin] && [$have yMin] == [$want yMin] && [$have xMax] == [$want xMax] && [$have yMax] == [$want yMax]}]
  verdict $kind $same [format "%s %d %d %d %d, released %d %d %d %d (database units)" $kind \
    [$have xMin] [$have yMin] [$have xMax] [$have yMax] [$want xMin] [$want yMin] [$want xMax] [$want yMax]]
}

# Fill under the routability ceilings, at the floorplan and after routing
set fill [fill_of [open_block $floorplan_db]]
verdict fill [expr {$fill <= $floorplan_fill_ceiling}] \
  [format "%.1f%% of the core at the floorplan (at most %.0f%%)" [expr {100 * $fill}] [expr {100 * $floorplan_fill_ceiling}]]
if {$routed_db ne ""} {
  set fill [fill_of [open_block $routed_db]]
  verdict routed-fill [expr {$fill <= $routed_fill_ceiling}] \
    [format "%.1f%% of the core after routing, without fill and decap (at most %.0f%%)" [expr {100 * $fill}] [expr {100 * $routed_fill_ceiling}]]
} else {
  puts "note routed-fill    no routed database yet, fill after routing not judged"
}

# Macros, pins, layers and scan as the released check holds them. Its fill window around 52% does not apply to
# the grade, so its fill line is left out; every other verdict must be there and pass.
set status [catch {exec env FLOORPLAN_DB=$floorplan_db PLACED_DB=$placed_db CHECK=scripts/check_floorplan.tcl \
  openroad -no_init -no_splash -exit flow/limonite_map_1ghz/check.tcl 2>@1} text]
set found {}
foreach line [split $text \n] {
  if {![regexp {^(PASS|FAIL) +(\S+) +(.*)$} $line -> result name detail]} continue
  if {$name eq "fill"} {
    puts "     released fill window, not applied: $detail"
    continue
  }
  dict set found $name 1
  verdict $name [expr {$result eq "PASS"}] $detail
}
foreach name {outline orientation placement keep-out macros pins layers scan-flops scan-chains} {
  if {![dict exists $found $name]} {
    verdict $name 0 "the released check gave no verdict (exit status $status)"
  }
}

puts "check_floorplan: $failures failed"
if {$failures} {
  exit 1
}
