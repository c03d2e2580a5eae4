# Failing setup paths of a routed mpie database at ss, for scripts/path_causes.py
# Usage: DATABASE=... GRADE=... ASAP7_USE_VT=... [SPEF=...] [SLACK_MAX=ps] REPORT=file openroad -no_init -exit scripts/path_causes.tcl

set project_dir [file dirname [file dirname [file normalize [info script]]]]
foreach name {DATABASE GRADE ASAP7_USE_VT REPORT} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set database $::env(DATABASE)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $database].spef"}]
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]
set ::env(CORNER) ss

read_db $database
source $project_dir/flow/corner.tcl
set ::clock_tree_built 1
read_sdc $project_dir/constraints/mpie_func.sdc
set_propagated_clock [all_clocks]
# SPEF=placement takes the placement estimate, for a database before routing
if {$spef eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $spef
}

report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max \
  -format full_clock_expanded -fields {input_pins} -digits 2 > $::env(REPORT)
