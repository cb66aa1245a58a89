source flow/kit.tcl
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

read_db $out/5_1_grt.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

detailed_route -output_drc $out/5_2_route_drc.rpt \
  -save_guide_updates -drc_report_iter_step 5 -verbose 1
write_db $out/5_2_drt.odb

# diodes where the routed wires break the antenna rules, then the changed nets again
if {[check_antennas] > 0} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  detailed_route -output_drc $out/5_2_route_drc.rpt -verbose 1
  check_antennas -verbose
}

write_db $out/5_2_route.odb
