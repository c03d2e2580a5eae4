# Placement stage of mpie: timing-driven global placement, repair, legalization

set flow_dir [file dirname [file normalize [info script]]]
set run_dir [expr {[info exists ::env(RUN_DIR)] ? $::env(RUN_DIR) : "build/mpie-1062"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/mpie_func.sdc"}]
set report_dir $run_dir/reports
file mkdir $report_dir
set_thread_count 4

read_db $run_dir/3_pdn.odb
source [expr {[info exists ::env(SETUP_TCL)] ? $::env(SETUP_TCL) : "$flow_dir/setup.tcl"}]
read_sdc $sdc

# Plain flops are barred so that repair never brings back a flop without
# scan, and the smallest cells as in the platform, to ease congestion.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFHQN* DFFLQN*}

# The functional SDC holds scan_en and test_mode at 0, and the port buffers
# and repair leave constant nets alone. Both are released until the last
# legalization, so that scan_en gets its own buffer tree to every scan flop.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls

# tie cells
# Synthesis leaves one tie cell for each constant, and one of them drives a
# hundred clock gate SE pins. Every load gets a tie cell of its own.
set tie_ports {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(LO|HI)} $master -> level]} {
    dict set tie_ports $master [expr {$level eq "LO" ? "L" : "H"}]
  }
}
dict for {master port} $tie_ports {
  set library [get_name [get_property [lindex [get_lib_cells $master] 0] library]]
  repair_tie_fanout $library/$master/$port
}

# global placement
# Synthesis buffers go before timing-driven placement, which buffers again
# where the placed wires need it. Every port gets its own buffer.
remove_buffers
buffer_ports
global_placement -timing_driven -routability_driven -density 0.60
estimate_parasitics -placement

# repair and legalization
# The detailed placer treats a partial blockage as a full one, so the channel
# blockages turn soft once global placement has spread the cells. The channels
# stay open for the SRAM registers and, after the clock tree, the hold buffers.
repair_design
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0.0} {
    $blockage setSoft
  }
}

source $flow_dir/legalize.tcl

legalize
estimate_parasitics -placement

# setup repair
# Synthesis maps to LVT and RVT only, so SLVT comes in here, on the paths that
# the placed wires make critical. Slew is repaired once more after it, because
# legalization stretches some wires of the scan_en tree.
repair_timing -setup
repair_design
legalize
optimize_mirroring
check_placement -verbose
set_case_analysis 0 $test_controls
estimate_parasitics -placement

# reports
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set slvt 0
set logic_cells 0
set scan_flops 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[regexp {^TAPCELL} $name]} {
    continue
  }
  incr logic_cells
  if {[regexp {_SL$} $name]} {
    incr slvt
  }
  if {[regexp {^SDF} $name]} {
    incr scan_flops
    incr flops
  } elseif {[regexp {^DFF} $name]} {
    incr flops
  }
}

set summary [open $report_dir/place_summary.rpt w]
puts $summary [format "core            %.3f x %.3f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $summary [format "cells           %d (%.0f um2 with taps)" $logic_cells $cell_area]
puts $summary [format "macros          %.0f um2" $macro_area]
puts $summary [format "utilization     %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "SLVT share      %.1f%%" [expr {100.0 * $slvt / $logic_cells}]]
puts $summary [format "scan flops      %d of %d" $scan_flops $flops]
puts $summary [format "setup WNS (ss)  %.1f ps" [sta::worst_slack -max -corner ss]]
puts $summary [format "setup TNS (ss)  %.1f ps" [sta::total_negative_slack -max -corner ss]]
close $summary
set summary [open $report_dir/place_summary.rpt]
puts [read $summary]
close $summary

set worst_paths [find_timing_paths -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack]
set paths_report [open $report_dir/place_paths.rpt w]
foreach path [lrange $worst_paths 0 9] {
  puts $paths_report [format "%8.1f ps  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $paths_report
report_checks -corner ss -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 >> $report_dir/place_paths.rpt
report_tns -digits 1
report_wns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt

# supplies of the cells that repair added
global_connect

write_db $run_dir/4_place.odb
