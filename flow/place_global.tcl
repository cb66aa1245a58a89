source flow/kit.tcl
set out $::env(OUT_DIR)

load_stage $out/2_floorplan.odb
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5

# a buffer at every port, placed beside its pin
buffer_ports

# grouped cells are left out of global placement, so the groups are emptied and filled again afterwards
set block [ord::get_db_block]
set groups {}
foreach group [$block getGroups] {
  set members [$group getInsts]
  foreach inst $members {
    $group removeInst $inst
  }
  lappend groups $group $members
}

# the channels take no other logic, since their groups are spread into them afterwards
set channels {}
foreach {group members} $groups {
  lassign [[odb::dbStringProperty_find $group region] getValue] kind x0 y0 x1 y1
  if {$kind eq "EXCLUSIVE"} {
    lappend channels [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  }
}

# timing-driven placement, except in the quick CI run that only checks legality and constraints
if {$::env(EFFORT) eq "full"} {
  global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.6 -pad_left 1 -pad_right 1
} else {
  global_placement -density 0.6 -pad_left 1 -pad_right 1
}

foreach channel $channels {
  odb::dbBlockage_destroy $channel
}
foreach {group members} $groups {
  foreach inst $members {
    $group addInst $inst
  }
}
estimate_parasitics -placement
report_design_area
write_db $out/3_1_global.odb
