source flow/kit.tcl
set out $::env(OUT_DIR)

read_db $out/2_2_macros.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set row_height 3.78

# supplies of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 straps in pairs, fifteen a rail, so that a pair meets each south tap at W/6, W/2 and 5W/6
set strap_width 10.0
set strap_gap 14.0
set strap_pitch [expr {round($die_width / 15.0 * 100) / 100.0}]
set tap_offset [expr {$strap_width / 2 + $strap_gap / 2}]

# collectors, TopMetal1 along the west edge and Metal5 in the margin along the south edge
set collector_width 20.0
set collector_gap 5.0
set vdd_collector [expr {$collector_width / 2}]
set vss_collector [expr {$vdd_collector + $collector_width + $collector_gap}]
set strap_offset [expr {fmod($die_width / 6.0 - $tap_offset - $core_x0, $strap_pitch)}]
while {$strap_offset < $vss_collector + $collector_width} {
  set strap_offset [expr {$strap_offset + $strap_pitch}]
}
set strap_offset [expr {round($strap_offset * 100) / 100.0}]
set south_vdd [expr {$row_height + $collector_width / 2 - $core_y0}]
set south_vss [expr {$south_vdd + $collector_width + $collector_gap}]

# the rails meet the TopMetal1 straps directly, since pdngen leaves the rails under a parallel Metal5 strap unconnected
# and Metal5 therefore stays over the macros
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $collector_width -offset $vdd_collector -number_of_straps 1 -pitch $strap_pitch -nets VDD -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width $collector_width -offset $vss_collector -number_of_straps 1 -pitch $strap_pitch -nets VSS -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_gap -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_stripe -grid core -layer Metal5 -width $collector_width -offset $south_vdd -number_of_straps 1 -pitch $strap_pitch -nets VDD -allow_out_of_core
add_pdn_stripe -grid core -layer Metal5 -width $collector_width -offset $south_vss -number_of_straps 1 -pitch $strap_pitch -nets VSS -allow_out_of_core
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Metal5 straps across the SRAMs' Metal4 supply pins
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -spacing 7.25 -pitch 18.9 -offset 4
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# block pins, 20 um of TopMetal1 for each rail at three taps south and three west
proc supply_pin {net x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  set pin [odb::dbBPin_create $bterm]
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  set box {}
  foreach value [list $x0 $y0 $x1 $y1] {
    lappend box [expr {10 * round([ord::microns_to_dbu $value] / 10.0)}]
  }
  odb::dbBox_create $pin $layer {*}$box
  $pin setPlacementStatus FIRM
}

set pin_size 20.0
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
foreach fraction {0.1666667 0.5 0.8333333} {
  set x [expr {$fraction * $die_width}]
  supply_pin $vdd [expr {$x - $tap_offset - $pin_size / 2}] 0 [expr {$x - $tap_offset + $pin_size / 2}] $pin_size
  supply_pin $vss [expr {$x + $tap_offset - $pin_size / 2}] 0 [expr {$x + $tap_offset + $pin_size / 2}] $pin_size
  set y [expr {$fraction * $die_height}]
  supply_pin $vdd 0 [expr {$y - $pin_size / 2}] [expr {$core_x0 + $vdd_collector + $collector_width / 2}] [expr {$y + $pin_size / 2}]
  # the VDD collector lies between the VSS collector and the edge, so these pins sit on the VSS collector itself
  set vss_x0 [expr {$core_x0 + $vss_collector - $collector_width / 2}]
  supply_pin $vss $vss_x0 [expr {$y - $pin_size / 2}] [expr {$vss_x0 + $collector_width}] [expr {$y + $pin_size / 2}]
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/2_floorplan.odb
