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

# the leaves behind the engine banks on a feed of their own, before the SRAM taps are measured
source flow/port_skew.tcl
source flow/clock_feed.tcl
set block [ord::get_db_block]
port_skew::report $block clk
set feed [clock_feed::build $block clk]
if {$feed ne ""} {
  estimate_parasitics -placement
  clock_feed::tune $block clk $feed
  estimate_parasitics -placement
  clock_feed::tune $block clk $feed
  estimate_parasitics -placement
}

# each SRAM's tap chosen again by measurement
sram_clock::tune 0.6
sram_clock::report

# the tree builder leaves the roots of small gated trees with 16 to 32 loads, over the kit's limit of
# eight on clocks too, so their loads are split by position among copies of the root buffer
set block [ord::get_db_block]
set copies 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set groups [expr {([llength $loads] + 7) / 8}]
  if {$groups > 8} {
    error "[$inst getName] drives [llength $loads] loads, more than eight copies would take"
  }
  set loads [lsort -integer -index 2 [lsort -integer -index 1 $loads]]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * 8}] [expr {$group * 8 + 7}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split_$group]
    $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $copy setPlacementStatus PLACED
    set branch [odb::dbNet_create $block [$net getName]_split_$group]
    $branch setSigType CLOCK
    [$copy findITerm A] connect $net
    [$copy findITerm X] connect $branch
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $branch
    }
    incr copies
  }
}
puts "clock root copies: $copies"
estimate_parasitics -placement
sram_clock::report

# the port registers' clocks on the placement estimate, for the global route stage's reading beside it
port_skew::report $block clk
port_skew::report $block pclk

# one tie cell a load: a tie net is constant, so repair_design leaves its fanout alone
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
detailed_placement
global_connect
write_db $out/4_2_taps.odb
