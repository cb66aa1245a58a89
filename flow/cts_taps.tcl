source flow/kit.tcl
source flow/sram_clock.tcl
source flow/sram_tune.tcl
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
load_stage $out/4_1_tree.odb
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement

# each SRAM's tap chosen again by measurement
sram_clock::tune 0.6
sram_clock::report

# one tie cell a load: a tie net is constant, so repair_design leaves its fanout alone
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
detailed_placement
global_connect
write_db $out/4_2_taps.odb
