source flow/kit.tcl
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

read_db $out/5_1_grt.odb

detailed_route -output_drc $out/5_2_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -save_guide_updates -verbose 1

# diodes where the routed wires break the antenna rules, then the changed nets again
if {[check_antennas] > 0} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  detailed_route -output_drc $out/5_2_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
  check_antennas -verbose
}

write_db $out/5_2_route.odb
