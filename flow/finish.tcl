# Finish stage of mpie: fill, final database, DEF, netlist, SPEF, GDS

set flow_dir [file dirname [file normalize [info script]]]
set run_dir [expr {[info exists ::env(RUN_DIR)] ? $::env(RUN_DIR) : "build/mpie-1062"}]
set report_dir $run_dir/reports
file mkdir $report_dir
set_thread_count 4

read_db $run_dir/5_4_eco.odb
source [expr {[info exists ::env(SETUP_TCL)] ? $::env(SETUP_TCL) : "$flow_dir/setup.tcl"}]

# fill
# Every gap in every row is filled, from one site up, with plain fillers of
# each flavor, which the implant layers of the neighbours need. Decap cells
# placed after routing can break spacing to the wires.
filler_placement [concat {*}[lmap tag $vt_tags {list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag}]]
check_placement -verbose
global_connect

# final database
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $run_dir/6_final.odb
write_def $run_dir/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $run_dir/6_final.v

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $stack_dir rcx_7m.rules]
write_spef $run_dir/6_final.spef

report_design_area

# GDS
# KLayout reads the DEF with a run-time copy of the derived layer map that
# names the cells' LEFs beside the technology, and puts the cells' own GDS in
# place of their abstracts. It places a flipped cell by its LEF size, and
# with the technology alone every FS row came out a row low (route-1). The
# fakeram has no layout and stays an empty cell.
set lef_files [list [file join $stack_dir tech_7m.lef]]
foreach tag $vt_tags {
  lappend lef_files [file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  lappend lef_files [file join $platform_dir lef $macro.lef]
}
set layer_map [read [open [file join $stack_dir asap7_7m.lyt]]]
regsub {<lef-files>[^<]*</lef-files>} $layer_map [join [lmap file $lef_files {string cat <lef-files> $file </lef-files>}] "\n   "] layer_map
set stream_tech [open $run_dir/klayout.lyt w]
puts -nonewline $stream_tech $layer_map
close $stream_tech

set cell_gds {}
foreach tag $vt_tags {
  lappend cell_gds [file join $platform_dir gds asap7sc7p5t_28_${tag}_220121a.gds]
}
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=mpie -rd in_def=$run_dir/6_final.def -rd in_files=[join $cell_gds] \
  -rd tech_file=$run_dir/klayout.lyt -rd layer_map= -rd seal_file= \
  -rd out_file=$run_dir/6_final.gds -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# layers above M7
exec $::env(PYTHON_EXE) [file join $project_dir scripts check_gds_layers.py] $run_dir/6_final.gds >@ stdout 2>@ stderr
