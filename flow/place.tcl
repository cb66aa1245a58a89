source flow/kit.tcl
set out $::env(OUT_DIR)

load_stage $out/2_floorplan.odb
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5

# a buffer at every port, placed beside its pin, and strong enough for the wire to the logic
buffer_ports -buffer_cell sg13g2_buf_4

# channels between facing macros carry the macros' pin wires out to their mouths; left open, global
# placement filled the tile cache's channels with unrelated logic (73% cell density, run F4) and
# global route overflowed there, so every gap of at most 200 um between two macros gets a soft
# blockage for global placement alone; the pin drivers, repair and clock buffers go there later
proc channel_blockages {block most} {
  set most [ord::microns_to_dbu $most]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set made {}
  foreach a $macros {
    foreach b $macros {
      if {$a eq $b} {
        continue
      }
      # b north of a, overlapping in x; or b east of a, overlapping in y
      set x0 [expr {max([$a xMin], [$b xMin])}]
      set x1 [expr {min([$a xMax], [$b xMax])}]
      set gap [expr {[$b yMin] - [$a yMax]}]
      if {$x1 > $x0 && $gap > 0 && $gap <= $most} {
        lappend made [list $x0 [$a yMax] $x1 [$b yMin]]
      }
      set y0 [expr {max([$a yMin], [$b yMin])}]
      set y1 [expr {min([$a yMax], [$b yMax])}]
      set gap [expr {[$b xMin] - [$a xMax]}]
      if {$y1 > $y0 && $gap > 0 && $gap <= $most} {
        lappend made [list [$a xMax] $y0 [$b xMin] $y1]
      }
      # where two channels cross: b north-east or north-west of a, across both gaps
      set up [expr {[$b yMin] - [$a yMax]}]
      if {$up > 0 && $up <= $most} {
        set east [expr {[$b xMin] - [$a xMax]}]
        if {$east > 0 && $east <= $most} {
          lappend made [list [$a xMax] [$a yMax] [$b xMin] [$b yMin]]
        }
        set west [expr {[$a xMin] - [$b xMax]}]
        if {$west > 0 && $west <= $most} {
          lappend made [list [$b xMax] [$a yMax] [$a xMin] [$b yMin]]
        }
      }
    }
  }
  set blockages {}
  foreach box $made {
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setSoft
    lappend blockages $blockage
    puts [format "channel blockage: %.2f %.2f %.2f %.2f um" {*}[lmap value $box {ord::dbu_to_microns $value}]]
  }
  if {[llength $blockages] == 0} {
    error "no channel between macros found"
  }
  return $blockages
}
set channels [channel_blockages [ord::get_db_block] 200]

# timing-driven placement, except in the quick CI run that only checks legality and constraints
if {$::env(EFFORT) eq "full"} {
  global_placement -timing_driven -density 0.65 -pad_left 1 -pad_right 1
} else {
  global_placement -density 0.65 -pad_left 1 -pad_right 1
}
foreach blockage $channels {
  odb::dbBlockage_destroy $blockage
}

# SRAM inputs: nothing but a short wire between a macro pin and its driver, so a register that
# feeds one macro's address or controls alone is moved to its pins, and every other driver but a
# write-data register gets a buffer beside each group of pins it feeds (BIST controls, bank
# addresses shared by two macros, logic); detailed placement legalizes them after the scan chains
# are stitched
source flow/pin_drivers.tcl
pin_drivers::macro_inputs
pin_drivers::port_buffers
estimate_parasitics -placement
report_design_area
global_connect
write_db $out/3_1_global.odb
