source flow/kit.tcl
source flow/sram_clock.tcl
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# the port budgets move to the mean register arrival once the tree is built
set ::clock_tree_built 1
load_stage $out/4_2_taps.odb
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement

# scan_en and test_mode are constant in func mode, so they are buffered with the case analysis lifted
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# hold is repaired with scan_en free, so that the shift paths through the scan multiplexers get it too
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# reports: func mode
report_tns
report_wns
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 20 -corner slow -format full_clock_expanded -digits 3 > $out/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -corner fast -format full_clock_expanded -digits 3 > $out/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
sram_clock::report

global_connect
write_db $out/4_cts.odb
