source flow/kit.tcl
source flow/parasitics.tcl
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
read_db $out/$eco_in.odb
set tech [ord::get_db_tech]
read_eco_views
read_constraints func
set_propagated_clock [all_clocks]
extract ${eco_tag}_before
report_stage before
