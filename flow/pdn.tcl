source flow/kit.tcl
set out $::env(OUT_DIR)

read_db $out/2_2_macros.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set grid_step [ord::dbu_to_microns [$tech getManufacturingGrid]]
proc on_grid {value} {
  global grid_step
  return [format %.3f [expr {$grid_step * round($value / $grid_step)}]]
}

# supplies of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# west collectors, VDD outside
set collector_width 20.0
set collector_gap 5.0
set vdd_collector [expr {$collector_width / 2}]
set vss_collector [expr {$vdd_collector + $collector_width + $collector_gap}]
set vss_collector_x1 [expr {$core_x0 + $vss_collector + $collector_width / 2}]

# TopMetal1 straps, VDD and VSS interleaved at half the pitch, the last VSS strap on the east edge of the
# core. pdngen takes a strap's offset at its centre.
set strap_width 20.0
set strap_pitch_target 110.0
set first_centre [expr {$vss_collector_x1 + 5.0 + $strap_width / 2}]
set last_centre [expr {$core_x1 - $strap_width / 2}]
set strap_count [expr {round(($last_centre - $first_centre) / $strap_pitch_target + 0.5)}]
set strap_pitch [expr {2 * [on_grid [expr {($last_centre - $first_centre) / ($strap_count - 0.5) / 2}]]}]
set strap_offset [on_grid [expr {$last_centre - ($strap_count - 0.5) * $strap_pitch - $core_x0}]]
set strap_gap [on_grid [expr {$strap_pitch / 2 - $strap_width}]]
set centres(VDD) {}
set centres(VSS) {}
for {set index 0} {$index < $strap_count} {incr index} {
  lappend centres(VDD) [expr {$core_x0 + $strap_offset + $index * $strap_pitch}]
  lappend centres(VSS) [expr {$core_x0 + $strap_offset + ($index + 0.5) * $strap_pitch}]
}

# rows cut short by macros form channels, and a channel that the pattern gives only one rail's strap gets
# a strap of the other rail, placed clear of every strap already there
set channels [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < [$core dx] / 4} {
    dict set channels [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]] 1
  }
}
set extra_straps {}
foreach channel [dict keys $channels] {
  lassign $channel channel_x0 channel_x1
  foreach net {VDD VSS} {
    set covered 0
    foreach centre $centres($net) {
      if {min($centre + $strap_width / 2, $channel_x1) - max($centre - $strap_width / 2, $channel_x0) >= 4.0} { set covered 1 }
    }
    if {$covered} continue
    set best_centre {}
    set best_clearance 0
    for {set centre [expr {$channel_x0 + $strap_width / 2}]} {$centre <= $channel_x1 - $strap_width / 2} {set centre [expr {$centre + 0.5}]} {
      set clearance 1e9
      foreach busy [concat $centres(VDD) $centres(VSS)] {
        set clearance [expr {min($clearance, abs($centre - $busy) - $strap_width)}]
      }
      if {$clearance > $best_clearance} {
        set best_clearance $clearance
        set best_centre $centre
      }
    }
    if {$best_clearance < 3.0} {
      error "channel $channel_x0 to $channel_x1 has no room for a $net strap"
    }
    lappend centres($net) $best_centre
    lappend extra_straps $net [on_grid [expr {$best_centre - $core_x0}]]
  }
}

# the rails meet TopMetal1 through stacks a few cuts wide, since a stack across the whole strap would close
# the Metal2 to Metal5 tracks beneath it
set stack_columns 6
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $collector_width -offset $vdd_collector -number_of_straps 1 -pitch $strap_pitch -nets VDD -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width $collector_width -offset $vss_collector -number_of_straps 1 -pitch $strap_pitch -nets VSS
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_gap -pitch $strap_pitch -offset $strap_offset -number_of_straps [expr {2 * $strap_count}]
foreach {net offset} $extra_straps {
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -offset $offset -number_of_straps 1 -pitch $strap_pitch -nets $net
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $stack_columns

# Metal5 straps across the SRAMs' Metal4 supply pins
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -spacing 7.25 -pitch 18.9 -offset 4
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# south collectors in the margin below the core: VDD along the edge through its taps, VSS above it.
# Both are TopMetal1, so each VSS tap crosses the VDD collector and each VDD strap crosses the VSS
# collector. The VDD collector is cut at the VSS taps and the VDD straps stop short of the VSS
# collector, and Metal5 plates with TopVia1 arrays carry VDD under both.
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set tm1 [$tech findLayer TopMetal1]
set m5 [$tech findLayer Metal5]
set via_rule [$tech findViaGenerateRule viaTop1Array]
set swire($vdd) [odb::dbSWire_create $vdd ROUTED]
set swire($vss) [odb::dbSWire_create $vss ROUTED]

proc dbu {value} {
  return [expr {10 * round([ord::microns_to_dbu $value] / 10.0)}]
}

proc plate {net layer x0 y0 x1 y1} {
  global swire
  odb::dbSBox_create $swire($net) $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] STRIPE
}

# TopVia1 cuts at 0.84 um pitch with the rule's enclosures, centred in the box
set via_count 0
proc via_array {net x0 y0 x1 y1} {
  global swire block tech via_rule via_count tm1 m5
  set cut 0.42
  set pitch 0.84
  set top_enclosure 0.42
  set bottom_enclosure 0.1
  set columns [expr {int(($x1 - $x0 - 2 * $top_enclosure - $cut) / $pitch) + 1}]
  set rows [expr {int(($y1 - $y0 - 2 * $top_enclosure - $cut) / $pitch) + 1}]
  set via [odb::dbVia_create $block "collector_via_[incr via_count]"]
  set params [odb::dbViaParams]
  $params setBottomLayer $m5
  $params setCutLayer [$tech findLayer TopVia1]
  $params setTopLayer $tm1
  $params setXCutSize [dbu $cut]
  $params setYCutSize [dbu $cut]
  $params setXCutSpacing [dbu [expr {$pitch - $cut}]]
  $params setYCutSpacing [dbu [expr {$pitch - $cut}]]
  $params setXTopEnclosure [dbu $top_enclosure]
  $params setYTopEnclosure [dbu $top_enclosure]
  $params setXBottomEnclosure [dbu $bottom_enclosure]
  $params setYBottomEnclosure [dbu $bottom_enclosure]
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  $via setViaGenerateRule $via_rule
  $via setViaParams $params
  odb::dbSBox_create $swire($net) $via [dbu [expr {($x0 + $x1) / 2}]] [dbu [expr {($y0 + $y1) / 2}]] STRIPE
}

set spacing 1.64
set vdd_band_y1 21.0
set vss_band_y0 [expr {$vdd_band_y1 + $spacing}]
set vss_band_y1 [expr {$vss_band_y0 + 21.0}]
set tail_y0 [expr {$vss_band_y1 + $spacing}]
set plate_y1 [expr {$core_y0 - 1.0}]
set landing 15.0

# block pins, 20 um of TopMetal1 for each rail at three taps south and three west
proc supply_pin {net x0 y0 x1 y1} {
  global block tm1
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $tm1 [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  $pin setPlacementStatus FIRM
}

set pin_size 20.0
set tap_offset 12.0
set band_x0 0.0
set gaps {}
foreach fraction {0.1666667 0.5 0.8333333} {
  set x [expr {$fraction * $die_width}]
  set vdd_x [expr {$x - $tap_offset}]
  set vss_x [expr {$x + $tap_offset}]
  supply_pin $vdd [expr {$vdd_x - $pin_size / 2}] 0 [expr {$vdd_x + $pin_size / 2}] $pin_size
  supply_pin $vss [expr {$vss_x - $pin_size / 2}] 0 [expr {$vss_x + $pin_size / 2}] $pin_size
  plate $vss $tm1 [expr {$vss_x - $pin_size / 2}] 0 [expr {$vss_x + $pin_size / 2}] [expr {$vss_band_y0 + 0.5}]

  # VDD collector segment up to the VSS tap, and the plate beneath the gap
  set gap_x0 [expr {$vss_x - $pin_size / 2 - $spacing}]
  set gap_x1 [expr {$vss_x + $pin_size / 2 + $spacing}]
  plate $vdd $tm1 $band_x0 0 $gap_x0 $vdd_band_y1
  plate $vdd $m5 [expr {$gap_x0 - $landing}] 0 [expr {$gap_x1 + $landing}] $vdd_band_y1
  via_array $vdd [expr {$gap_x0 - $landing}] 0 $gap_x0 $vdd_band_y1
  via_array $vdd $gap_x1 0 [expr {$gap_x1 + $landing}] $vdd_band_y1
  set band_x0 $gap_x1
  lappend gaps [list $gap_x0 $gap_x1]

  set y [expr {$fraction * $die_height}]
  supply_pin $vdd 0 [expr {$y - $pin_size / 2}] [expr {$core_x0 + $vdd_collector + $collector_width / 2}] [expr {$y + $pin_size / 2}]
  # the VDD collector lies between the VSS collector and the edge, so these pins sit on the VSS collector itself
  set vss_x0 [expr {$core_x0 + $vss_collector - $collector_width / 2}]
  supply_pin $vss $vss_x0 [expr {$y - $pin_size / 2}] [expr {$vss_x0 + $collector_width}] [expr {$y + $pin_size / 2}]
}
plate $vdd $tm1 $band_x0 0 $die_width $vdd_band_y1
plate $vss $tm1 [expr {$core_x0 + $vss_collector - $collector_width / 2}] $vss_band_y0 $die_width $vss_band_y1

# each strap down to its collector, VDD over a plate. pdngen ends a strap at the first rail it meets and
# adds straps of its own in the channels between macros, so the straps are taken from the database.
proc straps {net} {
  global tm1 strap_width core_y0
  set found {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm1 || [$box getWireShapeType] ne "STRIPE"} continue
      set x0 [ord::dbu_to_microns [$box xMin]]
      set x1 [ord::dbu_to_microns [$box xMax]]
      set y0 [ord::dbu_to_microns [$box yMin]]
      if {abs($x1 - $x0 - $strap_width) < 0.01 && $y0 > $core_y0 - 5 && $y0 < $core_y0 + 300} {
        lappend found [list $x0 $y0 $x1]
      }
    }
  }
  return $found
}

set vdd_straps [straps $vdd]
set vss_straps [straps $vss]
set expected(VDD) $strap_count
set expected(VSS) [expr {$strap_count + 1}]
foreach {net offset} $extra_straps {
  incr expected($net)
}
foreach {net found} [list VDD [llength $vdd_straps] VSS [llength $vss_straps]] {
  if {$found != $expected($net)} {
    error "$found $net straps reach down to the collectors, $expected($net) expected"
  }
}
foreach strap $vdd_straps {
  lassign $strap x0 y0 x1
  # the tail is 1 um wider than its strap on each side, so that the IR solver takes tail and strap as two
  # rectangles; as one, the TopVia1 landing breaks the solver's chain of nodes along the strap
  plate $vdd $tm1 [expr {$x0 - 1.0}] $tail_y0 [expr {$x1 + 1.0}] [expr {$y0 + 0.2}]
  plate $vdd $m5 $x0 0 $x1 $plate_y1

  # a strap near a VSS tap lands beside the tap's gap and its arrays, where it shares their plate
  set land_x0 $x0
  set land_x1 $x1
  foreach gap $gaps {
    lassign $gap gap_x0 gap_x1
    set busy_x0 [expr {$gap_x0 - $landing - $spacing}]
    set busy_x1 [expr {$gap_x1 + $landing + $spacing}]
    if {$busy_x0 < $land_x1 && $busy_x1 > $land_x0} {
      if {$busy_x0 - $land_x0 > $land_x1 - $busy_x1} { set land_x1 $busy_x0 } else { set land_x0 $busy_x1 }
    }
  }
  if {$land_x1 - $land_x0 > 2.0} {
    via_array $vdd $land_x0 0 $land_x1 $vdd_band_y1
  }
  via_array $vdd $x0 $tail_y0 $x1 $plate_y1
}
foreach strap $vss_straps {
  lassign $strap x0 y0 x1
  plate $vss $tm1 $x0 [expr {$vss_band_y1 - 0.5}] $x1 [expr {$y0 + 0.2}]
}
puts [format "straps: %d VDD and %d VSS, %.1f um wide at %.2f um pitch, channel straps %s" [llength $vdd_straps] [llength $vss_straps] $strap_width $strap_pitch $extra_straps]

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/2_3_pdn.odb
