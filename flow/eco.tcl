# Timing ECO of mpie on the routed database, one corner and one mode a session:
# clock pin slew (STEP=clock), setup and slew (setup), or hold (hold)

set flow_dir [file dirname [file normalize [info script]]]
set run_dir [expr {[info exists ::env(RUN_DIR)] ? $::env(RUN_DIR) : "build/mpie"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/mpie_func.sdc"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set step $::env(STEP)
set margin $::env(MARGIN)
set report_dir $run_dir/reports
file mkdir $report_dir

read_db $run_dir/$::env(FROM).odb
source $flow_dir/corner.tcl
source $flow_dir/legalize.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFHQN* DFFLQN*}
set block [ord::get_db_block]
set name [file rootname [file tail $::env(TO)]]_${step}_${mode}_$corner

# extracted wires
# The parasitics come from a session of their own (flow/extract.tcl),
# because extraction drops the detailed router's patches from the database,
# and the router then met 2.6 million markers on the untouched wires.
read_spef $run_dir/$::env(FROM).spef

proc worst {} {
  return [expr {$::step eq "hold" ? [sta::worst_slack -min] : [sta::worst_slack -max]}]
}
proc violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
if {$step eq "clock"} {
  # The clock session aims MARGIN ps under the specification's limit on the
  # slew at a clock pin, which holds at the typical corner.
  source $flow_dir/clock_eco.tcl
  set clock_target [expr {$::env(CLOCK_SLEW_LIMIT) - $margin}]
  set slow_nets [dict size [slow_clock_nets $clock_target]]
  utl::report [format "ECO %s: %d clock nets with register clock pins over %.1f ps" $name $slow_nets $clock_target]
  set clean [expr {$slow_nets == 0}]
} else {
  set before [worst]
  set slew_before [expr {$step eq "setup" ? [violations] : 0}]
  utl::report [format "ECO %s: %s slack %.1f ps, margin %.1f ps, %d slew and load misses" \
    $name $step $before $margin $slew_before]
  set clean [expr {$before >= $margin && $slew_before == 0}]
}

# Nothing to mend
# The database and its parasitics go on unchanged, so a clean layout passes
# through.
if {$clean} {
  write_db $run_dir/$::env(TO).odb
  file copy -force $run_dir/$::env(FROM).spef $run_dir/$::env(TO).spef
  exit
}

# cells and nets before the edits
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
}
proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [inst_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# repair
# The global router starts in incremental mode on the routed database, so
# that the resizer's changes mark their nets and every other net keeps its
# wires. A full global route would give every net new guides, which the
# detailed router then met with 2.2 million markers (eco-trial-1).
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
if {$step eq "hold"} {
  repair_timing -hold -hold_margin $margin -verbose
} elseif {$step eq "clock"} {
  # groups of sinks up to 20 um across, the tree's cluster diameter
  mend_clock_nets [slow_clock_nets $clock_target] 20
} else {
  repair_design
  repair_timing -setup -setup_margin $margin -repair_tns 100 -verbose
}

# placement of what changed
# Cells that the repair left alone are locked around the legalizer, so that
# only new and resized cells move. New cells keep a site free on each side:
# abutting, a hold buffer's pin and its neighbour's pin met in M2 shorts
# that no retry of the two nets cleared (eco-5).
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}
set padded [get_cells -quiet $new_cells]
if {[llength $padded] > 0} {
  set_placement_padding -instances $padded -left 1 -right 1
}
set locked {}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {[dict exists $cells_before $inst_name] && [dict get $cells_before $inst_name] eq [inst_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize
if {[llength $padded] > 0} {
  set_placement_padding -instances $padded -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# nets to route again
# Nets of new or moved cells and nets whose pins changed lose their wires.
# The nets of their neighbours keep theirs: taken up as well (every cell
# within 1 um), they came back with markers between two pins of one
# untouched cell that no later route cleared (eco-5). A neighbour's pin that
# a new cell leaves without an access point stops the router (DRT-1231), and
# its net is then routed again.
set moved {}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {![dict exists $cells_before $inst_name] || [dict get $cells_before $inst_name] ne [inst_state $inst]} {
    lappend moved $inst
  }
}
set changed {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend changed $net
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $pins_before [$net getName]]
                            || [dict get $pins_before [$net getName]] ne [net_pins $net])} {
    lappend changed $net
  }
}
set changed [lsort -unique $changed]
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "ECO $name: [llength $moved] new or moved cells, [llength $changed] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/${name}_congestion.rpt

# Guides only for the nets to route
# The database keeps every net's guides, and the incremental router adds
# new ones for nets in congested regions too. With those the detailed router
# takes the whole design for unrouted and met a million markers in its first
# pass on route-3's database; with guides for the changed nets alone it
# routes those and leaves every other wire as it is. The guides taken away
# are kept aside, for a net that has to be routed again and for the next
# session.
set saved_guides [dict create]
set with_guides [dict create]
proc hold_wires {net} {
  if {![dict exists $::saved_guides $net]} {
    dict set ::saved_guides $net [lmap guide [$net getGuides] {list [$guide getLayer] [$guide getViaLayer] [$guide getBox]}]
  }
  $net clearGuides
  dict unset ::with_guides $net
}
proc free_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getGuides]] == 0 && [dict exists $::saved_guides $net]} {
    foreach guide [dict get $::saved_guides $net] {
      odb::dbGuide_create $net {*}$guide 0
    }
  }
  dict set ::with_guides $net 1
}
foreach net $changed {
  dict set with_guides $net 1
}
foreach net [$block getNets] {
  if {![dict exists $with_guides $net]} {
    hold_wires $net
  }
}

# detailed route
# The router's own passes are bounded: after eight the count no longer fell
# (eco-4: 7,755, 452, 237, 47, 14, 13, 13, 7 and 7 markers), and later
# passes on the same tiles made it worse (route-6: 14 at the 10th, 140 at
# the 35th). Every net named in a marker that a route leaves is then routed
# again, with the guides that it had, while every other net keeps the wires
# just made and loses its guides, so that a retry routes a handful of nets
# and not the whole set again. A marker between a new route and a kept wire
# clears once the kept net may move too. A retry that leaves the markers on
# the same nets ends the session, since the next one did the same (eco-5).
# A pin that the router finds without an access point (DRT-1231) has its
# net's wire taken up and its guides back, and the route is run again. Each
# route's marker report is kept.
set route_passes 8
proc marker_nets {report} {
  set markers 0
  set nets [dict create]
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {violation type} $line]} {
        incr markers
      }
      foreach {match net_name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$::block findNet $net_name]
        if {$net eq "NULL"} {
          set net [$::block findNet [string map {\\ {}} $net_name]]
        }
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets $net 1
        }
      }
    }
    close $channel
  }
  return [list $markers [dict keys $nets]]
}
for {set attempt 1} {$attempt <= 6} {incr attempt} {
  set drc_report $report_dir/${name}_drc_$attempt.rpt
  file delete $drc_report
  utl::report "ECO $name: route $attempt of [dict size $with_guides] nets"
  if {[catch {detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $route_passes} message]} {
    set pin_name ""
    if {[info exists ::env(LOG)] && [file exists $::env(LOG)]} {
      set channel [open $::env(LOG)]
      regexp {.*Pin (\S+) does not have access point} [read $channel] -> pin_name
      close $channel
    }
    set pins [get_pins -quiet $pin_name]
    if {![regexp {DRT-1231} $message] || [llength $pins] == 0} {
      error "eco: detailed route failed: $message"
    }
    set net [[sta::sta_to_db_pin $pins] getNet]
    utl::report "ECO $name: $pin_name has no access point, net [$net getName] is routed again"
    free_net $net
    continue
  }
  lassign [marker_nets $drc_report] markers nets
  utl::report "ECO $name: route $attempt left $markers markers on [llength $nets] nets (see $drc_report)"
  if {$markers == 0} {
    break
  }
  set marker_names [lsort [lmap net $nets {$net getName}]]
  set repeated [expr {[info exists last_names] && $marker_names eq $last_names}]
  set last_names $marker_names
  if {[llength $nets] == 0 || $repeated || $attempt == 6} {
    # An edit that cannot be routed clean is dropped, and the database goes
    # on as it came, so that the miss stays in view for sign-off.
    utl::warn FLW 1 "ECO $name: $markers markers remain after the detailed route, the edits are dropped (see $drc_report)"
    file copy -force $run_dir/$::env(FROM).odb $run_dir/$::env(TO).odb
    file copy -force $run_dir/$::env(FROM).spef $run_dir/$::env(TO).spef
    exit
  }
  foreach net [dict keys $with_guides] {
    if {$net ni $nets} {
      hold_wires $net
    }
  }
  foreach net $nets {
    free_net $net
  }
}
if {![design_is_routed]} {
  set unrouted {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted "[$net getName] ([llength [$net getGuides]] guides)"
    }
  }
  error "eco: [llength $unrouted] nets are not routed: [join [lrange $unrouted 0 19] {, }]"
}

# Every net gets its guides back, so that a later session can route any of
# them again. route-4's hold session read the database of the setup session
# without them, and 6,334 of the nets whose wires it took up stayed
# unrouted.
dict for {net guides} $saved_guides {
  if {[llength [$net getGuides]] == 0} {
    foreach guide $guides {
      odb::dbGuide_create $net {*}$guide 0
    }
  }
}

report_design_area
write_db $run_dir/$::env(TO).odb
