source flow/kit.tcl
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# the last repair's database (flow/eco_fix.tcl)
read_db $out/$::env(FINAL_IN).odb

# filler cells only, no decap
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $out/6_final.v
