source flow/kit.tcl
source flow/sram_clock.tcl
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
load_stage $out/4_cts.odb
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# the SRAM abstracts carry no antenna figures, so a diode goes beside every macro input before the
# router sees the nets; the gates that a macro drives are judged by check_antennas as unprotected
# wires, since the abstract gives the router no diffusion on the driving pin
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {block diode net x y} {
  global diodes
  set inst [odb::dbInst_create $block $diode macro_diode_$diodes]
  $inst setLocation [expr {$x - 720}] [expr {$y - 1890}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diodes
}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set step [expr {$y >= [[$macro getBBox] yMax] - 1000 ? 6000 : -6000}]
      add_diode $block $diode $net $x [expr {$y + $step}]
    }
  }
}
puts "macro diodes: $diodes"

# slew and load from placement parasitics, with the case analysis of func in place
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

# Metal2 carries the pin access, so it gets the least of its tracks. The horizontal layers give up
# less: run F4 overflowed by up to 4 tracks a tile on Metal3 (137) and Metal5 (211) in the tile
# cache's top channel alone, with Metal3 at 46% and Metal5 at 11% of their capacity over the block
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
global_route -congestion_iterations 15 -congestion_report_file $out/5_1_congestion.rpt -allow_congestion -verbose

# the port registers' clocks on the global routes, which go round the macros that the placement estimate
# crosses (run J3)
source flow/port_skew.tcl
estimate_parasitics -global_routing
port_skew::report $block clk
port_skew::report $block pclk

# repair at global route took over 25 minutes without finishing a pass, and the antenna repair's
# incremental reroute took 20 minutes for 1,051 nets, so both are left to the routed database
check_placement -verbose
global_connect

# reports: func mode
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 20 -corner slow -format full_clock_expanded -digits 3 > $out/5_1_grt_paths.rpt
report_checks -path_delay min -group_path_count 20 -corner fast -format full_clock_expanded -digits 3 > $out/5_1_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
sram_clock::report

write_db $out/5_1_grt.odb
