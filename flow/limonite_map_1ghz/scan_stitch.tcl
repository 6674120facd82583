# Scan chains stitched by location, each ending on a flop with a reset

set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]

# Tell whether a net reaches an output port through buffers and inverters alone
proc drives_port {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
        && [drives_port [[$inst findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}

# Collect the scan flops with their centres, and mark those that can end a chain: an active-low synchronous
# reset (rst_n), and no output port behind them. Synthesis also names flops with other constant loads as
# resettable (_SDFF_PP1_ on a subset metric), so only _PN flops count. A port register at a chain's end
# would also drive the scan_out wire, which slowed its output path by tens of ps at 1 GHz.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set reset [expr {[regexp {\$_SDFFC?E?_PN} [$inst getName]] && ![drives_port [[$inst findITerm QN] getNet]]}]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $reset]
  }
}
set count [llength $flops]
if {$count < $scan_chains} {
  error "scan: $count scan flops for $scan_chains chains"
}

# Cut the core into one strip for each chain, west to east, with equal numbers of flops
set flops [lsort -integer -index 1 $flops]
set strips {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend strips [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
}

# Give a strip without a reset flop the nearest one of a neighbour, in exchange for its own flop nearest to
# that neighbour, so that every chain can end on a known value and the lengths stay as they are. The released
# chains found one in every strip; this placement need not.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lindex $strips $chain]
  if {[lsearch -index 3 $strip 1] >= 0} continue
  set best ""
  foreach other [list [expr {$chain - 1}] [expr {$chain + 1}]] {
    if {$other < 0 || $other >= $scan_chains} continue
    set edge [expr {$other < $chain ? [lindex $strip 0 1] : [lindex $strip end 1]}]
    foreach flop [lindex $strips $other] {
      if {![lindex $flop 3]} continue
      set distance [expr {abs([lindex $flop 1] - $edge)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $other $flop]
      }
    }
  }
  if {$best eq ""} {
    error "scan: no flop with a reset in chain $chain or beside it"
  }
  lassign $best distance other given
  set taken [lindex $strip [expr {$other < $chain ? 0 : "end"}]]
  set neighbour [lindex $strips $other]
  set neighbour [lreplace $neighbour [lsearch -exact $neighbour $given] [lsearch -exact $neighbour $given] $taken]
  lset strips $other [lsort -integer -index 1 $neighbour]
  lset strips $chain [lsort -integer -index 1 [lreplace $strip [lsearch -exact $strip $taken] [lsearch -exact $strip $taken] $given]]
  puts [format "scan: chain %d takes %s from chain %d, %.1f um from its edge" $chain [[lindex $given 0] getName] $other [expr {$distance / double($unit)}]]
}

# Walk each strip in columns about scan_column_um wide, up and down, so that the chain starts and ends at the south edge
set chains {}
foreach strip $strips {
  set width [expr {([lindex $strip end 1] - [lindex $strip 0 1]) / double($unit)}]
  set columns [expr {max(2, 2 * int(round($width / $scan_column_um / 2)))}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $strip [expr {$column * [llength $strip] / $columns}] [expr {($column + 1) * [llength $strip] / $columns - 1}]]
    lappend order {*}[lsort -integer -index 2 [expr {$column % 2 ? "-decreasing" : "-increasing"}] $part]
  }

  # Move the last reset flop to the end
  set last [llength $order]
  while {[incr last -1] >= 0 && ![lindex $order $last 3]} {}
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  lappend chains [lmap flop $order { lindex $flop 0 }]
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
