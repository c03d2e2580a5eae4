# Parasitics of a routed database of mpie, for the ECO sessions

set run_dir [expr {[info exists ::env(RUN_DIR)] ? $::env(RUN_DIR) : "build/mpie-1062"}]
set stack_dir [file join [file dirname [file dirname [file normalize [info script]]]] build stack]
set_thread_count 4

read_db $run_dir/$::env(FROM).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $stack_dir rcx_7m.rules]
write_spef $run_dir/$::env(FROM).spef
