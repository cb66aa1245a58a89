source flow/kit.tcl
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

load_stage $out/3_place.odb
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# the SRAM clock pins leave the register tree and join it later on earlier taps
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]]} {
      lappend sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "sram clock pins set aside: [llength $sram_clock_pins]"

# register tree, at most eight loads a net
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -balance_levels -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# early taps for the SRAMs
source flow/sram_clock.tcl
sram_clock::hook $sram_clock_pins 0.6
sram_clock::report

detailed_placement
global_connect
write_db $out/4_1_tree.odb
