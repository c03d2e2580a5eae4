# Route session of the ECO stage of mpie
#
# The ECO's timing sessions edit and place cells and give the changed nets
# guides, and route nothing in detail. This session takes up every signal
# net's wires and routes the whole design again from the guides, as the
# route stage did: the changed nets with their new guides, every other net
# with the guides that the route stage followed. The route stage's detailed
# route ended without a marker on every run from route-3 on, while routes
# of the changed nets alone around the kept wires met pins without an
# access point (DRT-1231) and markers that no retry cleared (eco-5). A
# database that no session changed (every net still routed) passes through.
# Every signal net must have guides here, the changed nets' from the
# sessions' incremental global routes.

set run_dir [expr {[info exists ::env(RUN_DIR)] ? $::env(RUN_DIR) : "build/mpie-1062"}]
set report_dir $run_dir/reports
file mkdir $report_dir

read_db $run_dir/$::env(FROM).odb
set block [ord::get_db_block]

proc routed_net {net} {
  return [expr {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2}]
}
set unrouted 0
foreach net [$block getNets] {
  if {![routed_net $net]} {
    incr unrouted
  }
}
if {$unrouted == 0} {
  utl::report "ECO route: every net is routed, nothing was changed, the database passes through"
  write_db $run_dir/$::env(TO).odb
  exit
}

set unguided {}
set taken 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr taken
  }
}
if {[llength $unguided] > 0} {
  error "eco route: [llength $unguided] nets have no guides: [join [lrange $unguided 0 19] {, }]"
}
utl::report "ECO route: $unrouted nets changed by the sessions, wires of $taken other nets taken up"

# detailed route, as in the route stage
set_routing_layers -signal M2-M7 -clock M5-M7
detailed_route -output_drc $report_dir/eco_route_drc.rpt -drc_report_iter_step 10 -verbose 1
set markers 0
if {[file exists $report_dir/eco_route_drc.rpt]} {
  set channel [open $report_dir/eco_route_drc.rpt]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
}
utl::report "ECO route: $markers markers after the detailed route"
if {$markers > 0} {
  utl::warn FLW 2 "ECO route: $markers markers remain (see $report_dir/eco_route_drc.rpt)"
}
check_antennas -report_file $report_dir/eco_route_antennas.rpt
if {![design_is_routed]} {
  error "eco route: some nets are not routed"
}
report_design_area
write_db $run_dir/$::env(TO).odb
