# Detailed route stage of mpie

set flow_dir [file dirname [file normalize [info script]]]
set run_dir [expr {[info exists ::env(RUN_DIR)] ? $::env(RUN_DIR) : "build/mpie-1062"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/mpie_func.sdc"}]
set report_dir $run_dir/reports
file mkdir $report_dir
set_thread_count $::env(ROUTE_THREADS)

read_db $run_dir/5_2_grt.odb
source [expr {[info exists ::env(SETUP_TCL)] ? $::env(SETUP_TCL) : "$flow_dir/setup.tcl"}]
set ::clock_tree_built 1
read_sdc $sdc
read_guides $run_dir/route.guide

# detailed route
set_routing_layers -signal M2-M7 -clock M5-M7
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 10 -verbose 1

# antennas
# No antenna rules in the technology LEF, so the check is the whole step.
check_antennas -report_file $report_dir/route_antennas.rpt

# reports
if {![design_is_routed]} {
  error "route: some nets are not routed"
}
report_design_area
write_db $run_dir/5_3_route.odb
