source flow/kit.tcl
set out $::env(OUT_DIR)

load_stage $out/3_4_regions.odb
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5

# regions with their groups, kinds and boxes
set block [ord::get_db_block]
set regions {}
foreach group [$block getGroups] {
  set property [odb::dbStringProperty_find $group region]
  if {$property ne "NULL"} {
    lappend regions [list $group {*}[$property getValue]]
  }
}

# new cells join the region that they were placed in, so that legalization keeps them there, and a channel
# also takes the tie cells placed in its keep-outs at the macro pins
proc adopt_new_cells {} {
  global block regions
  set margin [ord::microns_to_dbu 10.0]
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach region $regions {
      lassign $region group kind x0 y0 x1 y1
      set reach [expr {$kind eq "EXCLUSIVE" ? $margin : 0}]
      if {$x >= $x0 && $x < $x1 && $y >= $y0 - $reach && $y < $y1 + $reach} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "adopted $adopted new cells into regions"
}

# one tie cell beside each tied pin
set library [get_name [get_property [lindex [get_lib_cells */sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 2 $library/sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 $library/sg13g2_tiehi/L_HI

adopt_new_cells

# repairs, except in the quick CI run
if {$::env(EFFORT) eq "full"} {
  estimate_parasitics -placement
  repair_design
  adopt_new_cells
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100
  adopt_new_cells
}
detailed_placement
optimize_mirroring
check_placement -verbose

# buffers, ties and latches added since the floorplan take their supplies
global_connect
estimate_parasitics -placement

# reports in func mode
report_tns
report_wns
report_worst_slack -max -digits 3
report_checks -path_delay max -group_path_count 20 -corner slow -format full_clock_expanded -digits 3 > $out/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# worst setup slack and failing endpoints per unit
set worst {}
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack eq ""} {
    continue
  }
  set unit top
  regexp {^(u_[a-z_]+)\.} [get_full_name $pin] -> unit
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack [expr {[dict exists $worst $unit] ? [lindex [dict get $worst $unit] 1] : 0}]]
  }
  if {$slack < 0} {
    dict set worst $unit [list [lindex [dict get $worst $unit] 0] [expr {[lindex [dict get $worst $unit] 1] + 1}]]
  }
}
dict for {unit entry} $worst {
  puts [format "unit %-16s worst slack %8.3f ns, %6d failing endpoints" $unit {*}$entry]
}
report_design_area
write_db $out/3_place.odb
