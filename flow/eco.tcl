# Post-route repair on the routed database, from the parasitics that flow/eco_extract.tcl extracted
# from its wires: slew and load, setup and hold at both corners. The moved and new cells are placed
# beside their old places, and their nets lose their wires for flow/eco_route.tcl.
source flow/kit.tcl
source flow/sram_clock.tcl
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

source flow/parasitics.tcl

set ::clock_tree_built 1
read_db $out/5_2_route.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

read_timing_views
read_constraints func
set_propagated_clock [all_clocks]
foreach {corner scale} $spread {
  read_spef -corner $corner $out/5_3_before_$corner.spef
}
# the nets that the repair changes get estimated parasitics, from the platform's layer figures
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
report_stage read

# each instance's place and master, and each net's pin count, so that the nets that the repair
# touches can be found afterwards
proc snapshot {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    dict set pins [$net getName] [llength [$net getITerms]]
  }
  return [list $places $pins]
}

global_route -start_incremental
lassign [snapshot $block] places pins

# scan_en and test_mode are constant in func mode, so they are buffered with the case analysis lifted
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.05 -repair_tns 100
# hold with scan_en free, so that the shift paths through the scan multiplexers get it too
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05

# repair_timing can leave hold misses (RSZ-0064): each such endpoint whose setup has room for it gets
# a delay cell of its own in front of the pin
proc hold_delay_cells {cell setup_room} {
  set added 0
  set skipped 0
  # the endpoints first: an edit of the netlist invalidates the paths
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  foreach name $endpoints {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} {
      incr skipped
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup eq "INF" || $setup < $setup_room} {
      puts "hold miss left at [get_full_name $pin]: setup slack $setup"
      incr skipped
      continue
    }
    # built in the database, since insert_buffer -location stops with a signal at a macro's pin
    set block [ord::get_db_block]
    set iterm [$block findITerm [get_full_name $pin]]
    set old [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco_hold_$added]
    set new [odb::dbNet_create $block eco_hold_net_$added]
    $iterm disconnect
    $iterm connect $new
    [$inst findITerm A] connect $old
    [$inst findITerm X] connect $new
    # beside the pin, off a macro's edge; the detailed placer legalizes it
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [[$iterm getInst] getBBox]
      set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + 4000 : [$box yMin] - 6000}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr added
  }
  puts "hold delay cells: $added added, $skipped endpoints left"
}
hold_delay_cells sg13g2_dlygate4sd3_1 1.0
set_case_analysis 0 [get_ports scan_en]

# only new and changed cells move: the others are locked while the placer legalizes
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] ||
      [dict get $places $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "instances changed or added by the repair: [llength $changed]"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the nets of every moved, resized or new cell, and every net whose pin count changed, lose their wires
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pins $name] || [dict get $pins $name] != [llength [$net getITerms]]} {
    dict set touched $name $net
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "nets touched by the repair: [dict size $touched], wires destroyed: $destroyed"
global_route -end_incremental -congestion_report_file $out/5_3_congestion.rpt
global_connect
write_db $out/5_3_1_repair.odb
