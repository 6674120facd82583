# Limonite-MAP planted fault for the ECO routing check: the ECO database with the first new FRAME_COUNT flop
# moved two sites to the right (its database name escapes the brackets) over its routed wires, so that its pins meet wires of other nets
source flow/limonite_map/config.tcl
source flow/limonite_map/backend_config.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set moved {}
foreach inst [$block getInsts] {
  if {[string first {u_config.frame_count_q\[0\]} [$inst getName]] == 0} {
    lappend moved $inst
  }
}
if {[llength $moved] != 1} {
  error "eco plant: [llength $moved] instances named u_config.frame_count_q\[0\]"
}
set inst [lindex $moved 0]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 2 * $site}] $y
write_db $build_dir/eco.odb
puts "eco plant: [$inst getName] moved by [expr {2 * $site}] database units"
