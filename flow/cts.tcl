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

# the builder moves branch buffers that fall on a macro out of it, up to 860 um from their loads,
# and the loads at the end of such a wire see up to 230 ps of slew; every register, clock gate or
# cluster buffer more than 200 um away gets a repeater beside it, shared by up to eight such loads,
# and one more each 500 um of the way (the trunk's own buffers stand about 200 um apart already)
set dbu [$block getDbUnitsPerMicron]
set repeater [[ord::get_db] findMaster sg13g2_buf_8]
set repeaters 0
set tree_nets {}
foreach net [$block getNets] {
  if {[string match clknet_* [$net getName]]} {
    lappend tree_nets $net
  }
}
foreach net $tree_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || [regexp {^(clkbuf_[0-9]+_|clkbuf_regs_|delaybuf_)} [[$iterm getInst] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    if {$distance > 200} {
      lappend far [list $distance $iterm $x $y]
    }
  }
  set far [lsort -real -decreasing -index 0 $far]
  set group_index 0
  while {[llength $far] > 0} {
    lassign [lindex $far 0] distance seed seed_x seed_y
    set members {}
    set rest {}
    foreach entry $far {
      lassign $entry distance iterm x y
      if {[llength $members] < 8 && abs($x - $seed_x) + abs($y - $seed_y) <= 80 * $dbu} {
        lappend members $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set sum_x 0
    set sum_y 0
    foreach entry $members {
      incr sum_x [lindex $entry 2]
      incr sum_y [lindex $entry 3]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set length [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    set stages [expr {max(1, int(ceil($length / 500.0)))}]
    set source $net
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set name [$net getName]_far_${group_index}_$stage
      set cell [odb::dbInst_create $block $repeater $name]
      set fraction [expr {double($stage) / $stages}]
      $cell setLocation [expr {round($driver_x + ($x - $driver_x) * $fraction)}] \
        [expr {round($driver_y + ($y - $driver_y) * $fraction)}]
      $cell setPlacementStatus PLACED
      # the net is named apart from its repeater: a net and an instance of one name make the SPEF's
      # internal nodes of the net read as the instance's pins (run F6: 1,230 nets partly annotated)
      set branch [odb::dbNet_create $block ${name}_net]
      $branch setSigType CLOCK
      [$cell findITerm A] connect $source
      [$cell findITerm X] connect $branch
      set source $branch
      incr repeaters
    }
    foreach entry $members {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $source
    }
    incr group_index
  }
}
puts "clock repeaters: $repeaters"
estimate_parasitics -placement

# early taps for the SRAMs
source flow/sram_clock.tcl
sram_clock::hook $sram_clock_pins 0.6
sram_clock::report

detailed_placement
global_connect
write_db $out/4_1_tree.odb
