# Timing ECO of mpie on the routed database, one corner and one mode a session:
# late gated branches (STEP=skew), clock pin slew (clock), setup and slew
# (setup), slew and load alone (design), or hold (hold)
#
# A session edits and places cells and gives the changed nets new guides by
# incremental global routing, and routes nothing in detail: the stage's
# route session (flow/eco_route.tcl) routes the whole design from the
# guides once every session is done. Routed after each session, only the
# changed nets, the edits met a pin without an access point (DRT-1231) and
# markers that no retry cleared (eco-5, route-7's setup session).

set flow_dir [file dirname [file normalize [info script]]]
set run_dir [expr {[info exists ::env(RUN_DIR)] ? $::env(RUN_DIR) : "build/mpie-1062"}]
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
# The parasitics come from a session of their own (flow/extract.tcl) on the
# routed database, because extraction drops the detailed router's patches
# from the database. Every session reads that one extraction (SPEF): the
# nets that an earlier session changed have no wires, so their entries are
# stale, or missing for new nets, which then count their pins' load alone.
# The resizer estimates the nets that it changes itself from placement.
read_spef $::env(SPEF)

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
} elseif {$step eq "skew"} {
  # The skew session aims MARGIN ps under the port-skew limit, 5% of clk's
  # period after the mean clock arrival of clk's registers.
  source $flow_dir/clock_skew.tcl
  set skew_target [expr {0.05 * [get_property [get_clocks clk] period] - $margin}]
  lassign [late_gates $skew_target] skew_mean skew_moves
  utl::report [format "ECO %s: clk registers' mean %.1f ps, %d gates to move up with a register over %.1f ps after it" \
    $name $skew_mean [llength $skew_moves] $skew_target]
  set clean [expr {[llength $skew_moves] == 0}]
} elseif {$step eq "design"} {
  # The design session repairs slew and load to MARGIN percent under their
  # limits. Run in the shift mode, it reaches the scan enable's net, which
  # repair leaves alone in func mode, where case analysis holds it at 0.
  utl::report [format "ECO %s: %d slew and load misses, repair to %.0f%% under the limits" \
    $name [violations] $margin]
  set clean 0
} else {
  set before [worst]
  set slew_before [expr {$step eq "setup" ? [violations] : 0}]
  utl::report [format "ECO %s: %s slack %.1f ps, margin %.1f ps, %d slew and load misses" \
    $name $step $before $margin $slew_before]
  set clean [expr {$before >= $margin && $slew_before == 0}]
}

# Nothing to mend
# The database goes on unchanged, so a clean layout passes through.
if {$clean} {
  write_db $run_dir/$::env(TO).odb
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
# guides, which the route stage's detailed route followed to no marker. A
# full global route would give every net new guides, which the detailed
# router then met with 2.2 million markers (eco-trial-1).
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
if {$step eq "hold"} {
  repair_timing -hold -hold_margin $margin -verbose
} elseif {$step eq "clock"} {
  # groups of sinks up to 20 um across, the tree's cluster diameter
  mend_clock_nets [slow_clock_nets $clock_target] 20
} elseif {$step eq "skew"} {
  foreach move $skew_moves {
    lassign $move gate input late gain
    utl::report [format "ECO %s: %s, latest register %.1f ps late, clock pin onto %s (%.1f ps earlier)" \
      $name [$gate getName] $late [[$input getNet] getName] $gain]
    move_clock_pin $gate $input
  }
} elseif {$step eq "design"} {
  repair_design -slew_margin $margin -cap_margin $margin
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
# Nets of new or moved cells and nets whose pins changed lose their wires,
# and the incremental global route gives them guides. They are routed in
# detail with every other net in the stage's route session
# (flow/eco_route.tcl), once every session's edits are made.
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
report_design_area
write_db $run_dir/$::env(TO).odb
