# Scan chains stitched by location

set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set count [llength $flops]
if {$count < $scan_chains} {
  error "scan: $count scan flops for $scan_chains chains"
}

# Cut the core into one strip for each chain, west to east, with equal numbers of flops
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]

  # Walk each strip in columns about scan_column_um wide, up and down, so that the chain starts and ends at the south edge
  set width [expr {([lindex $strip end 1] - [lindex $strip 0 1]) / double($unit)}]
  set columns [expr {max(2, 2 * int(round($width / $scan_column_um / 2)))}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $strip [expr {$column * [llength $strip] / $columns}] [expr {($column + 1) * [llength $strip] / $columns - 1}]]
    lappend order {*}[lsort -integer -index 2 [expr {$column % 2 ? "-decreasing" : "-increasing"}] $part]
  }
  set order [lmap flop $order { lindex $flop 0 }]

  # End the chain on the last flop with an active-low synchronous reset (rst_n), so that scan_out is known from
  # reset. A data flop at the end stays unknown until the SRAM data behind it is written. Synthesis also names
  # flops with other constant loads as resettable (_SDFF_PP1_ on a subset metric), so only _PN flops serve.
  set last [llength $order]
  while {[incr last -1] >= 0 && ![regexp {\$_SDFFC?E?_PN} [[lindex $order $last] getName]]} {}
  if {$last < 0} {
    error "scan: chain $chain has no flop with a reset to end on"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  lappend chains $order
}

# Free the scan outputs from the constant that the RTL ties them to
set constants {}
foreach port [get_ports scan_out*] {
  set bterm [$block findBTerm [get_full_name $port]]
  if {[$bterm getNet] ne "NULL"} {
    lappend constants [$bterm getNet]
    $bterm disconnect
  }
}
foreach net [lsort -unique $constants] {
  if {[llength [$net getBTerms]]} continue
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  } elseif {[string match scan_out* [$net getName]]} {
    $net rename "[string map {[ _ ] {}} [$net getName]]_tie"
  }
}

# Join scan_in, each flop's QN to the next flop's SI, and the last QN to scan_out
set report [open $build_dir/reports/scan_chains.rpt w]
set chain 0
foreach order $chains {
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
  }
  if {[llength [$source getBTerms]]} {
    error "scan: the last flop of chain $chain already drives a port"
  }
  [$block findBTerm "scan_out\[$chain\]"] connect $source
  note $report [format "scan chain %d: %d flops, %s to %s" $chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr chain
}
close $report
