# run J3's trial passes at global route, sourced after global_route in a copy of flow/global_route.tcl
source flow/port_skew.tcl
estimate_parasitics -global_routing
port_skew::report $block clk
for {set pass 0} {$pass < 2} {incr pass} {
  global_route -start_incremental
  set moved [expr {[port_skew::repair $block clk 0.35 0.2 150 250 8] + [port_skew::repair $block pclk 0.35 0.2 150 250 8]}]
  puts "port skew: [port_skew::prune $block] buffers left without loads removed"
  global_route -end_incremental -congestion_report_file $out/5_1_congestion_$pass.rpt -allow_congestion
  estimate_parasitics -global_routing
  port_skew::report $block clk
  if {$moved == 0} {
    break
  }
}
