# A repair on the routed database after the last pass of flow/eco_fix.tcl, from that pass's extraction
# (SPEF_TAG). Two kinds of driver get a buffer beside them, which takes the whole net:
#
# - The enable of a clock gate that misses setup. The tree builder moves each clock gate to the middle of
#   the registers that it gates, so a gate can stand some hundred microns from the logic that computes its
#   enable, and that logic's last cell, often a one-stage gate of drive 1 or 2, then drives the whole wire:
#   on placement B of release 2.0, a descriptor gate of the fetch unit 433 um from its nor3_2, whose output
#   slewed 1.88 ns and took 1.52 ns at the slow corner. The repair passes before this one judge their edits
#   without the wires of the nets that they change, and read such a path met each time, while each
#   extraction after their route read it missed again (-0.261, -0.250, -0.280 and -0.226 ns after 5_4 to
#   5_7). Each clock gate whose enable pin has a setup slack under the margin (SETUP_MARGIN, 0.05 ns unless
#   set) and whose enable net runs more than 100 um from its driver to the gate gets an sg13g2_buf_8 at the
#   driver. The buffer only adds delay to the enable's short paths.
# - An SRAM output near its capacitance limit. On placement B's 5_8 the sign-off read u_line0_low's
#   B_DOUT[17] at 64.73 fF against 64 (J2: u_line0_high's B_DOUT[22] at 64.79 fF). This flow's timer reads
#   the same load (report_net at the slow corner), but the limit check of the passes before this one
#   (report_check_types) did not list the pin, so they left it; the cause of that was not found. Each SRAM
#   output whose load at the slow corner is within LOAD_MARGIN (3% unless set) of the limit in its slow
#   Liberty view gets an sg13g2_buf_4 beside the macro, as flow/eco.tcl does for a listed one.
# - The clock pin of a register that a repair pass moved away from its clock net's other sinks. A pass
#   that gives a register a stronger cell legalizes it with its neighbours locked, and in a full row the
#   placer can put it some hundred microns away: on placement B, 5_5 made u_core's bank_read_address[15]
#   an sg13g2_sdfrbpq_2 and moved it 298 um, 333 um from its leaf buffer, and the sign-off read 200.96 ps
#   of clock slew at its clock pin at the typical corner against 150. The tree builder clusters a leaf's
#   sinks within 60 um, and its gated trees leave registers up to about 220 um from their branch's driver
#   (placement B's 5_7: 24, none over 218 um, all under 150 ps at the typical corner); the port skew
#   repair of flow/eco_fix.tcl moves a port register to a branch within 150 um. So each register whose
#   clock pin lies more than 100 um from every other register or buffer on its clock net and more than
#   250 um from the net's driver gets an sg13g2_buf_8 beside it on its own branch, as the clock stage does
#   for far loads (flow/cts.tcl).
#
# The new cells are legalized with the other cells locked, and the changed nets lose their wires for
# flow/eco_route.tcl.
source flow/kit.tcl
source flow/sram_clock.tcl
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

source flow/parasitics.tcl

set ::clock_tree_built 1
read_db $out/$eco_in.odb
set block [ord::get_db_block]

read_eco_views
foreach {corner scale} $spread {
  read_spef -corner $corner $out/$::env(SPEF_TAG)_$corner.spef
}
read_constraints func
set_propagated_clock [all_clocks]
wire_rc
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
report_stage read

if {[info exists ::env(SETUP_MARGIN)] && $::env(SETUP_MARGIN) ne ""} {
  set setup_margin $::env(SETUP_MARGIN)
} else {
  set setup_margin 0.05
}
set reach_um 100
set buffer [[ord::get_db] findMaster sg13g2_buf_8]
set dbu [$block getDbUnitsPerMicron]

global_route -start_incremental
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

set gates 0
set buffered {}
set nets [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?lgcp_[0-9]+$} [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set enable [$inst findITerm GATE]
  set net [$enable getNet]
  if {$net eq "NULL"} {
    error "enable: clock gate [$inst getName] has no enable net"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    puts "enable: [$inst getName] has no driving cell on [$net getName], left as it is"
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$enable getAvgXY] found gate_x gate_y
  set reach [expr {(abs($gate_x - $driver_x) + abs($gate_y - $driver_y)) / double($dbu)}]
  set pin [get_pins -quiet "[$inst getName]/GATE"]
  if {$pin eq ""} {
    error "enable: the timer has no pin GATE on [$inst getName]"
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || ![string is double $slack]} {
    puts "enable: [$inst getName]/GATE has no setup slack ($slack), left as it is"
    continue
  }
  # get_property gives the slack in the user's units, ns
  if {$slack >= $setup_margin || $reach <= $reach_um} {
    continue
  }
  # a net that feeds several gates gets one buffer
  if {[dict exists $nets [$net getName]]} {
    puts "enable: [$inst getName] slack $slack ns, on [$net getName], buffered already"
    continue
  }
  dict set nets [$net getName] 1
  set index [llength $buffered]
  set name eco${eco_tag}_enable_$index
  set cell [odb::dbInst_create $block $buffer $name]
  set new [odb::dbNet_create $block eco${eco_tag}_enable_net_$index]
  $driver disconnect
  $driver connect $new
  [$cell findITerm A] connect $new
  [$cell findITerm X] connect $net
  $cell setLocation [expr {round($driver_x)}] [expr {round($driver_y)}]
  $cell setPlacementStatus PLACED
  lappend buffered $name
  puts [format "enable: %s slack %.3f ns, enable %s from %s (%s) %.0f um away, now driven by %s" \
    [$inst getName] $slack [$net getName] [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] \
    $reach $name]
}
puts "enable: $gates clock gates, [llength $buffered] enables buffered (slack under $setup_margin ns, over $reach_um um)"

# the capacitance limit of each SRAM master's outputs, from its slow Liberty view (the least, if several)
proc output_limit {master} {
  global kit
  set path $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  set channel [open $path]
  set text [read $channel]
  close $channel
  set limits [regexp -all -inline -line {^\s*max_capacitance\s*:\s*([0-9.]+)\s*;} $text]
  if {[llength $limits] == 0} {
    error "load: no max_capacitance in $path"
  }
  set least ""
  foreach {line value} $limits {
    if {$least eq "" || $value < $least} {
      set least $value
    }
  }
  return $least
}

# the total capacitance of a net at a corner, in pF, from report_net
proc net_load {name corner} {
  sta::redirect_string_begin
  report_net -corner $corner -digits 5 $name
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "load: no total capacitance for $name in: $text"
  }
  return [expr {$high ne "" ? max($low, $high) : $low}]
}

if {[info exists ::env(LOAD_MARGIN)] && $::env(LOAD_MARGIN) ne ""} {
  set load_margin $::env(LOAD_MARGIN)
} else {
  set load_margin 0.03
}
set sram_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set limits [dict create]
set outputs 0
set loaded 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![dict exists $limits [$master getName]]} {
    dict set limits [$master getName] [output_limit [$master getName]]
  }
  set limit [dict get $limits [$master getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    incr outputs
    set load [net_load [$net getName] slow]
    if {$load < 0.9 * $limit} {
      continue
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$load < (1.0 - $load_margin) * $limit} {
      puts [format "load: %s %.2f fF against %.0f, left" $pin_name [expr {$load * 1000}] [expr {$limit * 1000}]]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set name eco${eco_tag}_sram_buffer_$loaded
    set cell [odb::dbInst_create $block $sram_buffer $name]
    set new [odb::dbNet_create $block eco${eco_tag}_sram_net_$loaded]
    $iterm disconnect
    $iterm connect $new
    [$cell findITerm A] connect $new
    [$cell findITerm X] connect $net
    set box [$inst getBBox]
    set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + 4000 : [$box yMin] - 6000}]
    $cell setLocation [expr {round($x)}] $y
    $cell setPlacementStatus PLACED
    incr loaded
    puts [format "load: %s %.2f fF against %.0f, now driven by %s" $pin_name [expr {$load * 1000}] [expr {$limit * 1000}] $name]
  }
}
puts "load: $outputs SRAM outputs, $loaded buffered (within [expr {$load_margin * 100}]% of the limit)"

set clock_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set strays 0
set strays_found {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {$driver eq "" || [llength $sinks] < 2} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach sink $sinks {
    lassign $sink iterm x y
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [regexp {lgcp} [$master getName]]} {
      continue
    }
    set from_driver [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    if {$from_driver <= 250} {
      continue
    }
    set nearest ""
    foreach other $sinks {
      lassign $other other_iterm other_x other_y
      if {$other_iterm eq $iterm || [regexp {^sg13g2_antenna} [[[$other_iterm getInst] getMaster] getName]]} {
        continue
      }
      set distance [expr {(abs($x - $other_x) + abs($y - $other_y)) / double($dbu)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest <= 100} {
      continue
    }
    lappend strays_found [list $iterm $net $driver $x $y $from_driver $nearest]
  }
}
# the edits come after the walk over the nets, which they change
foreach entry $strays_found {
  lassign $entry iterm net driver x y from_driver nearest
  set name eco${eco_tag}_clock_buffer_$strays
  set cell [odb::dbInst_create $block $clock_buffer $name]
  set branch [odb::dbNet_create $block eco${eco_tag}_clock_net_$strays]
  $branch setSigType CLOCK
  $iterm disconnect
  $iterm connect $branch
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $branch
  $cell setLocation [expr {round($x)}] [expr {round($y)}]
  $cell setPlacementStatus PLACED
  incr strays
  puts [format "clock: %s/%s %.0f um from %s on %s, %.0f um from its nearest other sink, now on %s" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $from_driver [[$driver getInst] getName] \
    [$net getName] $nearest $name]
}
puts "clock: $strays registers put on a branch of their own"

# only the new cells move: the others are locked while the placer legalizes
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst $locked {
  if {[dict get $places [$inst getName]] ne [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved} {
  error "drivers: $moved locked cells moved in legalization"
}

set destroyed 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
  }
}
puts "drivers: [llength $changed] cells added, wires destroyed: $destroyed"
report_stage repaired
global_route -end_incremental -congestion_report_file $out/${eco_tag}_congestion.rpt
global_connect
write_db $out/${eco_tag}_1_repair.odb
