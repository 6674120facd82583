# Limonite-MAP routed ECO, routing
source flow/limonite_map/config.tcl
source flow/limonite_map/backend_config.tcl
source flow/lib/libraries.tcl
source flow/lib/stage.tcl
source flow/limonite_map/eco_patch.tcl
set ::clock_tree_built 1

# Route only when the repair, a check or a session before left a patch. The stage's last session
# (ECO_ROUTE_LAST=1) must finish the routing and leaves no patch.
if {![file exists $build_dir/eco_fixed.def]} {
  puts "eco route: nothing to route"
  exit
}
set last [expr {[info exists ::env(ECO_ROUTE_LAST)] && $::env(ECO_ROUTE_LAST)}]
set report [open $build_dir/reports/eco.rpt a]

# Read the patch with its kept wires FIXED, which the router never rips up, and the guides of the nets to route
read_lefs
read_def $build_dir/eco_fixed.def
read_guides $build_dir/eco.guide

# Restore the supply connection rules of the power grid stage, which DEF does not carry
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Count the nets that the router may change: those without wires
set open_nets {}
set fixed_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    dict set open_nets [$net getName] 1
  } else {
    incr fixed_nets
  }
}
note $report "eco route: [dict size $open_nets] nets to route, $fixed_nets kept as routed"

# Route them in detail, one pass at a time. The router's own schedule makes three passes over every tile of
# the die before it turns to the markers, about 15 minutes each here, although only the patched nets are open.
# Make one such pass, which routes the open nets, and then repair only around the markers. The costs are the
# router's defaults, and the rip-up modes are its DRC (0) and INCR (3).
set violations_file $build_dir/reports/eco_drc.rpt
set repair_passes 12
set shape_cost 8
set marker_cost 32
set ripup_markers 0
set ripup_incremental 3
set start [clock seconds]
utl::teeStringBegin
set stopped [catch {
  detailed_route -output_drc $violations_file -verbose 1 -single_step_dr
  drt::step_dr 7 0 3 $shape_cost 0 $shape_cost 0.95 $ripup_incremental 1
  note $report "eco route: first pass left [detailed_route_num_drvs] violations"
  for {set pass 1} {$pass <= $repair_passes && [detailed_route_num_drvs] > 0} {incr pass} {
    drt::step_dr 7 [expr {-($pass % 7)}] 8 $shape_cost $marker_cost [expr {2 * $shape_cost}] 0.95 \
      $ripup_markers 0
    note $report "eco route: repair pass $pass left [detailed_route_num_drvs] violations"
  }
  drt::step_end
} message options]
set log [utl::teeStringEnd]
note $report "eco route: detailed routing took [expr {[clock seconds] - $start}] s"

# A session can stop on a pin without access point (DRT-1231) on a net that it does not route, whose kept
# wires stay FIXED: on the 1.1 ECO, at the D pin of u_branch_rf.g_entry[10].inverted_q[7], on a 49-pin net
# that no check round took up. Take up the wires of every such pin's net as well, beside the nets left open,
# and leave the patch to the next session. The router writes its wires to the database only when its last
# step ends, so the database still holds the patch as read, which is checked net by net first.
if {$stopped} {
  set pins [lsort -unique [lmap {- pin} [regexp -all -inline \
    {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $log] { set pin }]]
  if {![llength $pins]} {
    error $message [dict get $options -errorinfo]
  }
  if {$last} {
    error "eco route: the stage's last session stopped on pins without access point: [join $pins {, }]"
  }
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[dict exists $open_nets [$net getName]] != ([$net getWire] eq "NULL")} {
      error "eco route: the database no longer holds the patch as read, at net [$net getName]"
    }
  }
  set taken {}
  foreach pin $pins {
    set term [$block findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error "eco route: the router named the pin $pin, which is on no net of the design"
    }
    set net [$term getNet]
    if {[$net getWire] eq "NULL"} {
      error "eco route: $pin has no access point, and its net [$net getName] has no kept wire to take up"
    }
    dict set taken [$net getName] $net
  }
  dict for {name net} $taken {
    odb::dbWire_destroy [$net getWire]
  }
  set channel [open $build_dir/eco_nets.txt a]
  puts $channel [join [dict keys $taken] "\n"]
  close $channel
  write_fixed_def $build_dir/eco_patched.def $build_dir/eco_fixed.def
  note $report "eco route: stopped on DRT-1231, no access point at [join $pins {, }]; taking up\
    [join [dict keys $taken] {, }] for another session"
  close $report
  exit
}

# Take up the kept wires that the remaining markers name, since the router may not move a FIXED wire, and
# route again in the next session. Give up after that round, and in the stage's last session.
set kept {}
if {[detailed_route_num_drvs] > 0 && ![file exists $build_dir/eco_second_round] && !$last} {
  set channel [open $violations_file]
  foreach {- name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && ![dict exists $open_nets $name] && [$net getWire] ne "NULL"} {
      dict set kept $name $net
    }
  }
  close $channel
}
if {[dict size $kept]} {
  dict for {name net} $kept {
    odb::dbWire_destroy [$net getWire]
  }
  write_fixed_def $build_dir/eco_patched.def $build_dir/eco_fixed.def
  close [open $build_dir/eco_second_round w]
  note $report "eco route: [detailed_route_num_drvs] violations left on kept wires, taking up [join [dict keys $kept] {, }]"
  close $report
  exit
}
file delete -force $build_dir/eco_fixed.def

# Check that every net is wired
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  error "eco route: $unrouted nets have no wires"
}
global_connect
check_placement -verbose
close_stage eco

# Report the result on freshly extracted parasitics, after the database is saved
read_libraries {SS FF}
read_constraints $flow_sdc
set_parasitic_layers
extract_wires $build_dir/eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/eco.spef
}
eco_figures $report "after" $violations_file
close $report
