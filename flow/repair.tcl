# Timing repair of mpie at one corner, after the tree or on the global routes,
# and the timing report of the extracted layout

set flow_dir [file dirname [file normalize [info script]]]
set run_dir [expr {[info exists ::env(RUN_DIR)] ? $::env(RUN_DIR) : "build/mpie-1062"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/mpie_func.sdc"}]
set report_dir $run_dir/reports
set steps [split $::env(STEP) +]
set wires $::env(WIRES)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 10}]
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 0}]
file mkdir $report_dir
set_thread_count 4

read_db $run_dir/$::env(FROM).odb
source $flow_dir/corner.tcl
source $flow_dir/legalize.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFHQN* DFFLQN*}
set_wire_rc -clock -layer M5

# wires
# After the tree the wires are estimated from placement. On the global
# routes each session routes afresh, which needs no guides from the session
# before. Pin access is left to the detailed router, because it takes over
# ten minutes here and each session would repeat it.
proc estimate {} {
  if {$::wires eq "global"} {
    estimate_parasitics -global_routing
  } elseif {$::wires eq "placement"} {
    estimate_parasitics -placement
  }
}
if {$wires eq "extracted"} {
  read_spef $run_dir/6_final.spef
}
# The global router charges a clock_2s net 100 times its edge cost where no
# layer has room for its double spacing, and may refund only the edge cost on
# rip-up. At the aclk gates this left 198 tracks of usage that belong to no
# net on three edges of capacity 24, so every incremental route after a hold
# buffer ran all 100 congestion iterations (4.5 s a buffer). The clock nets
# are therefore routed globally at default spacing, and get their rule back
# before the database is written, for the detailed router.
set clock_rules {}
if {$wires eq "global"} {
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend clock_rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
  set_routing_layers -signal M2-M7 -clock M5-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -congestion_iterations 100 -congestion_report_file $report_dir/grt_congestion_[join $steps _].rpt -verbose
}
proc legalize_routed {} {
  if {$::wires eq "global"} {
    global_route -start_incremental
    legalize
    global_route -end_incremental -congestion_report_file $::report_dir/grt_congestion_[join $::steps _]_repair.rpt
  } else {
    legalize
  }
}
estimate

# repair
# The steps run in the order given. The fakeram inputs need about 50 ps of
# hold, which takes several buffers an input, and a second pass takes what
# legalization undid. A setup pass after hold repair takes back the few paths
# that the hold buffers made too slow. The margins are set by stage: route-1
# lost up to 14 ps of hold and 1.2 ps of setup from the global routes to
# extraction.
# In func mode scan_en is held at 0 and has no budget, so its net and its
# paths to the scan enables are repaired in sessions of the shift mode, whose
# SDC leaves it free with the tester's budget ("design" and "hold" there).
foreach step $steps {
  if {$step eq "design"} {
    estimate
    repair_design -slew_margin 10 -cap_margin 10
    legalize_routed
  } elseif {$step eq "setup"} {
    repair_design
    legalize_routed
    estimate
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
    legalize_routed
  } elseif {$step eq "hold"} {
    foreach pass {1 2} {
      estimate
      repair_timing -hold -hold_margin $hold_margin -verbose
      legalize_routed
    }
  }
}
check_placement -verbose

# reports
estimate
set name [file rootname [file tail $::env(TO)]]
if {$mode ne "func"} {
  append name _$mode
}
set summary [open $report_dir/${name}_$corner.rpt w]
puts $summary [format "setup WNS (%s)  %.1f ps" $corner [sta::worst_slack -max]]
puts $summary [format "setup TNS (%s)  %.1f ps" $corner [sta::total_negative_slack -max]]
puts $summary [format "hold WNS (%s)   %.1f ps" $corner [sta::worst_slack -min]]
puts $summary [format "hold TNS (%s)   %.1f ps" $corner [sta::total_negative_slack -min]]
close $summary
report_checks -path_delay max -group_path_count 5 -digits 1 -fields {slew cap fanout} > $report_dir/${name}_${corner}_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -fields {slew cap fanout} >> $report_dir/${name}_${corner}_paths.rpt
report_clock_skew >> $report_dir/${name}_$corner.rpt
report_design_area
if {$steps eq "report"} {
  exit
}
if {$wires eq "global"} {
  write_guides $run_dir/route.guide
}
foreach {net rule} $clock_rules {
  $net setNonDefaultRule $rule
}
write_db $run_dir/$::env(TO).odb
