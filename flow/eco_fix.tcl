# The last repair on the routed database, after the repair rounds of flow/eco.tcl, from the
# extraction of the last round's result (flow/eco_extract.tcl):
#  - each net that the extraction finds over a slew or capacitance limit gets a stronger driver,
#    since repair_design judges the nets that it would buffer without their wires (EST-0027) and
#    left such nets as they were in both rounds of run F6;
#  - the port registers whose clocks arrive too far from the mean (the sign-off's port skew) move
#    to an earlier or later branch of their clock's tree;
#  - hold is repaired again where either edit made a path short.
# The moved and new cells are placed beside their old places, and their nets lose their wires for
# flow/eco_route.tcl.
source flow/kit.tcl
source flow/sram_clock.tcl
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

source flow/parasitics.tcl

set ::clock_tree_built 1
read_db $out/$eco_in.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

read_eco_views
# the extraction of this stage's input: its own (eco_extract.tcl), or the one that the stage before
# made of the same database after its route (SPEF_TAG)
if {[info exists ::env(SPEF_TAG)] && $::env(SPEF_TAG) ne ""} {
  set spef_tag $::env(SPEF_TAG)
} else {
  set spef_tag ${eco_tag}_before
}
foreach {corner scale} $spread {
  read_spef -corner $corner $out/${spef_tag}_$corner.spef
}
read_constraints func
set_propagated_clock [all_clocks]
wire_rc
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
report_stage read

proc snapshot {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    dict set pins [$net getName] [list [llength [$net getITerms]] [llength [$net getBTerms]]]
  }
  return [list $places $pins]
}

namespace eval electrical {
  # the stronger variant of a cell that has one with the same pins; sizes are tried in this order
  variable upsizes {
    {^sg13g2_buf_(1|2)$}      sg13g2_buf_4
    {^sg13g2_inv_(1|2)$}      sg13g2_inv_4
    {^sg13g2_sdfrbpq_1$}      sg13g2_sdfrbpq_2
    {^sg13g2_dfrbpq_1$}       sg13g2_dfrbpq_2
  }

  # the signal nets with a pin over a slew or capacitance limit at any corner, by their driving pin
  proc violating_drivers {block} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set drivers [dict create]
    set lines 0
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        continue
      }
      incr lines
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "electrical: violating pin $name is not a pin of the design"
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        puts "electrical: [$net getName] has no driving cell, left as it is"
        continue
      }
      dict set drivers [$net getName] $driver
    }
    puts "electrical: $lines violating pins on [dict size $drivers] signal nets"
    return $drivers
  }

  # a stronger master for the driver if it has one; otherwise a buffer beside it takes the net's loads
  proc strengthen {block driver buffer index} {
    variable upsizes
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      set kind macro
    } else {
      set kind logic
    }
    if {$kind eq "logic"} {
      foreach {pattern stronger} $upsizes {
        if {[regexp $pattern $master]} {
          $inst swapMaster [[ord::get_db] findMaster $stronger]
          puts "electrical: [$inst getName] $master -> $stronger"
          return 1
        }
      }
    }
    set old [$driver getNet]
    lassign [$driver getAvgXY] found x y
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] eco${::eco_tag}_drive_$index]
    set new [odb::dbNet_create $block eco${::eco_tag}_drive_net_$index]
    $driver disconnect
    $driver connect $new
    [$cell findITerm A] connect $new
    [$cell findITerm X] connect $old
    if {$kind eq "macro"} {
      set box [$inst getBBox]
      set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + 4000 : [$box yMin] - 6000}]
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    puts "electrical: [$old getName] of [$inst getName] ($master) now driven by [$cell getName] ($buffer)"
    return 1
  }

  # passes until no net is over a limit; each pass edits each violating net's driver once. The
  # timer sees a new net without wires, so the sign-off's figure comes from the next extraction.
  # LOAD_PINS names driving pins that the sign-off's extraction finds over a limit where the stage's own
  # does not; each is repaired in the first pass like a violating one
  proc listed_drivers {} {
    set drivers [dict create]
    if {![info exists ::env(LOAD_PINS)]} {
      return $drivers
    }
    foreach name $::env(LOAD_PINS) {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "electrical: listed pin $name is not a pin of the design"
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        error "electrical: listed pin $name drives no net"
      }
      dict set drivers [[$iterm getNet] getName] $iterm
    }
    puts "electrical: [dict size $drivers] listed drivers"
    return $drivers
  }

  proc repair {block buffer passes} {
    set edited 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
      set drivers [violating_drivers $block]
      if {$pass == 1} {
        set drivers [dict merge [listed_drivers] $drivers]
      }
      if {[dict size $drivers] == 0} {
        break
      }
      dict for {name driver} $drivers {
        incr edited [strengthen $block $driver $buffer $edited]
      }
    }
    puts "electrical: $edited drivers strengthened or buffered"
    return $edited
  }
}

global_route -start_incremental
lassign [snapshot $block] places pins

unset_case_analysis [get_ports {scan_en test_mode}]
electrical::repair $block sg13g2_buf_4 3
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_stage electrical

source flow/port_skew.tcl

set skew_moved [expr {[port_skew::repair $block clk 0.45 0.25 150 250 8] + [port_skew::repair $block pclk 0.45 0.25 150 250 8]}]
puts "port skew: [port_skew::prune $block] buffers left without loads removed"
report_stage skew

# the edits change arrivals: setup where it fell under the margin, then hold with scan_en free, so
# that the shift paths through the scan multiplexers are judged too
# SETUP_MARGIN (ns, 0.02 unless set) is raised for the last pass: run F8's sign-off read setup 0.020 ns
# below this stage's reading of the same extraction on the same path
if {[info exists ::env(SETUP_MARGIN)] && $::env(SETUP_MARGIN) ne ""} {
  set setup_margin $::env(SETUP_MARGIN)
} else {
  set setup_margin 0.02
}
if {[sta::worst_slack_cmd max] < $setup_margin * 1e-9} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports scan_en]

# Every port that switches keeps a buffer between it and the logic (the sign-off's electrical check;
# a delay cell counts as a buffer there, and a port that case analysis holds in every mode does not
# switch). The scan_out ports leave the RTL's scan-out AND gates directly (rtl/ofe_scan_out.sv), and
# run F8's sign-off found all eight meeting them. Each port net with a cell pin other than a buffer's,
# a delay cell's or an antenna diode's is listed with those pins, and a buffer beside the port takes
# the net's cell pins, so that the port meets only it.
proc held_ports {} {
  # the sign-off's modes, as in the Makefile
  set modes {func shift capture}
  set held {}
  set first 1
  foreach mode $modes {
    set here {}
    foreach sdc [constraint_files $mode] {
      set channel [open $sdc]
      foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> names]} {
          lappend here {*}$names
        }
      }
      close $channel
    }
    if {$first} {
      set held [lsort -unique $here]
      set first 0
    } else {
      set held [lmap name $held {expr {$name in $here ? $name : [continue]}}]
    }
  }
  return $held
}

proc port_buffers {block buffer} {
  set skipped [held_ports]
  foreach clock [all_clocks] {
    foreach pin [$clock sources] {
      lappend skipped [get_full_name $pin]
    }
  }
  puts "port buffers: not judged, as clocks or held in every mode: [join $skipped {, }]"
  set core [$block getCoreArea]
  set inset 10000
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $skipped} {
      continue
    }
    set logic {}
    set moving {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[regexp {^sg13g2_antennanp$} [$master getName]]} {
        continue
      }
      lappend moving $iterm
      if {![regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_[0-9]+)$} [$master getName]]} {
        lappend logic "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([$master getName])"
      }
    }
    if {![llength $logic]} {
      continue
    }
    puts "port buffers: [$bterm getName] ([$bterm getIoType]) meets [join $logic {, }]"
    set index $added
    while {[$block findInst eco${::eco_tag}_port_buffer_$index] ne "NULL" ||
           [$block findNet eco${::eco_tag}_port_buffer_net_$index] ne "NULL"} {
      incr index
    }
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] eco${::eco_tag}_port_buffer_$index]
    set new [odb::dbNet_create $block eco${::eco_tag}_port_buffer_net_$index]
    foreach iterm $moving {
      $iterm disconnect
      $iterm connect $new
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      [$cell findITerm A] connect $new
      [$cell findITerm X] connect $net
    } else {
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $new
    }
    # at the port, inside the core; the detailed placer legalizes it
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr added
  }
  puts "port buffers: $added added"
  return $added
}
port_buffers $block sg13g2_buf_4

# Run E4's first trial left one register output over the fanout limit after this stage, by a cause
# not found; each such pin is listed with its net's pin count before the stage, for the record.
proc fanout_report {block pins} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set text [sta::redirect_string_end]
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit fanout]} {
      continue
    }
    incr count
    set before "unknown"
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL" && [dict exists $pins [$net getName]]} {
        set before [lindex [dict get $pins [$net getName]] 0]
      }
    }
    puts "fanout: $name drives $fanout loads against $limit; its net had $before cell pins before this stage"
  }
  puts "fanout: $count pins over the fanout limit after the repair"
}
fanout_report $block $pins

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
puts "instances changed or added: [llength $changed]"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the nets of every moved, resized or new cell, and every net whose pins changed, lose their wires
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
  if {![dict exists $pins $name] || [dict get $pins $name] ne [list [llength [$net getITerms]] [llength [$net getBTerms]]]} {
    dict set touched $name $net
  }
}
report_stage repaired
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "nets touched: [dict size $touched], wires destroyed: $destroyed"
global_route -end_incremental -congestion_report_file $out/${eco_tag}_congestion.rpt
global_connect
write_db $out/${eco_tag}_1_repair.odb
