# Post-route repair on the routed database, from the parasitics that flow/eco_extract.tcl extracted
# from its wires: slew and load, setup and hold at both corners. The moved and new cells are placed
# beside their old places, and their nets lose their wires for flow/eco_route.tcl.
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
# the extraction before the constraints, as the sign-off reads them, so that the port budgets'
# reference pin is chosen from the extracted clock arrivals
foreach {corner scale} $spread {
  read_spef -corner $corner $out/${eco_tag}_before_$corner.spef
}
read_constraints func
set_propagated_clock [all_clocks]
# The repair judges every net by the extraction, and the nets that it makes have no wire
# (EST-0027). With the placement source (est::set_parasitics_src) every net that a resize touches
# loses its extraction to a Steiner estimate, which misses the detours of the critical nets by up
# to four times, and the routed result of such a round was worse (run X1).
wire_rc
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

# cells and nets that a round adds carry the round's tag (5_3, 5_4), since a name that the database
# already holds makes odb::dbNet_create return NULL (run F6: the second round's first SRAM output
# buffer stopped with ODB-0440)

# a net that a logic cell holds constant (a tie cell at one of its inputs, left by synthesis) is
# never buffered by repair_design; each group of at most eight of its loads gets a tie cell of its own
# beside it, and the logic cell that drove the net, now without a load, is removed
proc split_constant_nets {block most} {
  set masters [dict create 0 [list sg13g2_tielo L_LO] 1 [list sg13g2_tiehi L_HI]]
  # without the test-mode case analysis, so that only the tie cells make a net constant
  unset_case_analysis [get_ports {scan_en test_mode}]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] <= $most || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set value [sta::pin_sim_logic_value [get_pins [$driver getName]]]
    if {$value in {0 1}} {
      lappend found [list $net $driver $value $loads]
    }
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set ties 0
  foreach entry $found {
    lassign $entry net driver value loads
    lassign [dict get $masters $value] master output
    # groups of neighbours: the loads in order of their place along the longer side of their box
    set places {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      lappend places [list $iterm $x $y]
    }
    set xs [lmap p $places {lindex $p 1}]
    set ys [lmap p $places {lindex $p 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set places [lsort -integer -index $axis $places]
    for {set first 0} {$first < [llength $places]} {incr first $most} {
      set group [lrange $places $first [expr {$first + $most - 1}]]
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco${::eco_tag}_tie_$ties]
      set tie_net [odb::dbNet_create $block eco${::eco_tag}_tie_net_$ties]
      [$tie findITerm $output] connect $tie_net
      set sx 0
      set sy 0
      foreach p $group {
        lassign $p iterm x y
        $iterm disconnect
        $iterm connect $tie_net
        incr sx $x
        incr sy $y
      }
      $tie setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
      $tie setPlacementStatus PLACED
      incr ties
    }
    puts "constant net [$net getName] ($value, [llength $loads] loads) of [[$driver getInst] getName]: split"
  }
  # the drivers left without a load go, and so do tie cells left without one
  set removed 0
  foreach entry $found {
    set inst [[lindex $entry 1] getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
    foreach input $inputs {
      set iterms [$input getITerms]
      if {[llength $iterms] == 1 && [string match sg13g2_tie* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        odb::dbInst_destroy [[lindex $iterms 0] getInst]
        incr removed
      }
    }
  }
  puts "constant nets split: [llength $found], tie cells added: $ties, cells removed: $removed"
}

# repair_design leaves an SRAM output over its capacitance limit when the first load is far away:
# each such pin gets a buffer beside it that drives the whole net
proc macro_output_buffers {block cell} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set added 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] || ![$iterm isOutputSignal]} {
      continue
    }
    set old [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco${::eco_tag}_sram_buffer_$added]
    set new [odb::dbNet_create $block eco${::eco_tag}_sram_net_$added]
    $iterm disconnect
    $iterm connect $new
    [$inst findITerm A] connect $new
    [$inst findITerm X] connect $old
    set box [[$iterm getInst] getBBox]
    set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + 4000 : [$box yMin] - 6000}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr added
  }
  puts "SRAM output buffers: $added added"
}

global_route -start_incremental
lassign [snapshot $block] places pins

split_constant_nets $block 8

# scan_en and test_mode are constant in func mode, so they are buffered with the case analysis lifted
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 5 -cap_margin 5
macro_output_buffers $block sg13g2_buf_4
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.05 -repair_tns 100
# hold with scan_en free, so that the shift paths through the scan multiplexers get it too
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05

# Hold at the ports as the sign-off reads it, one corner at a time.
#
# The port budgets count from a register clock pin near the mean clock arrival (at_mean_arrival of
# the sign-off's SDC library). With several corners loaded, that pin is the one nearest the mean at
# every corner together; the sign-off, with one corner loaded, takes the pin nearest that corner's
# mean. The two pins' arrivals differ, and more so when the constraints are read before the
# parasitics (run S3: met with slow and fast loaded, 0.169 ns short with the fast corner alone; on
# F4's global-route database the pin chosen before the estimates arrived 0.024 to 0.048 ns after
# the sign-off's). Each clock's guard is the largest difference at any corner between the session's
# reference pin and the pin that the sign-off would take; port paths whose hold slack is under it,
# plus the repair's margin, get delay cells.
namespace eval port_hold {
  # {in out}: how much later (in) or earlier (out) the session's reference pin's clock arrives than
  # the sign-off's at the worst corner, in ns, never below zero
  proc guards {clock} {
    set chosen [array names ::clock_arrival::chosen "$clock,*"]
    if {[llength $chosen] != 1} {
      error "port_hold: [llength $chosen] reference pins chosen for $clock, not one"
    }
    set label [string range [lindex $chosen 0] [string length "$clock,"] end]
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
      error "port_hold: $clock has no propagated arrival at its registers"
    }
    set reference ""
    dict for {pin corners} $pins {
      if {[sta::get_full_name $pin] eq $label} {
        set reference $corners
      }
    }
    if {$reference eq ""} {
      error "port_hold: reference pin $label of $clock has no arrival"
    }
    set in 0.0
    set out 0.0
    dict for {corner mean} $means {
      # the sign-off's pin at this corner: nearest the corner's mean
      set nearest ""
      set best ""
      dict for {pin corners} $pins {
        if {![dict exists $corners $corner]} {
          continue
        }
        set off [expr {abs([dict get $corners $corner] - $mean)}]
        if {$best eq "" || $off < $best} {
          set best $off
          set nearest [dict get $corners $corner]
        }
      }
      if {![dict exists $reference $corner] || $nearest eq ""} {
        error "port_hold: no arrival of $clock at corner $corner"
      }
      set delta [expr {([dict get $reference $corner] - $nearest) * 1e9}]
      puts [format "port hold %s %s: session reference %s at %.3f ns, sign-off's nearest pin at %.3f ns (mean %.3f ns), difference %+.3f ns" \
        $clock $corner $label [expr {[dict get $reference $corner] * 1e9}] [expr {$nearest * 1e9}] [expr {$mean * 1e9}] $delta]
      set in [expr {max($in, $delta)}]
      set out [expr {max($out, -$delta)}]
    }
    return [list $in $out]
  }

  # the pin in front of which a delay cell goes: a register's input, or the input of the cell that
  # drives an output port
  proc load_pin {block endpoint} {
    if {![get_property $endpoint is_port]} {
      return [sta::sta_to_db_pin $endpoint]
    }
    set bterm [$block findBTerm [get_full_name $endpoint]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      return NULL
    }
    foreach driver [[$bterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set inputs {}
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend inputs $input
          }
        }
        if {[llength $inputs] == 1} {
          return [lindex $inputs 0]
        }
      }
    }
    return NULL
  }

  proc insert {block cell iterm index} {
    set old [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco${::eco_tag}_port_hold_$index]
    set new [odb::dbNet_create $block eco${::eco_tag}_port_hold_net_$index]
    $iterm disconnect
    $iterm connect $new
    [$inst findITerm A] connect $old
    [$inst findITerm X] connect $new
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  # passes of one delay cell per short port path, until none is short or the passes run out
  proc repair {clocks cell margin setup_room passes} {
    set block [ord::get_db_block]
    # the test controls are held by case analysis in func mode
    set inputs {}
    foreach port [all_inputs -no_clocks] {
      if {[get_full_name $port] ni {scan_en test_mode}} {
        lappend inputs $port
      }
    }
    set outputs [all_outputs]
    set limits {}
    foreach clock $clocks {
      lassign [guards $clock] in out
      lappend limits $clock [expr {$in + $margin}] [expr {$out + $margin}]
    }
    set added 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
      set short {}
      foreach {clock in out} $limits {
        foreach {from to limit} [list $inputs {} $in {} $outputs $out] {
          set args [list -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $limit]
          if {$from ne ""} {
            lappend args -from $from -to [get_clocks $clock]
          } else {
            lappend args -from [get_clocks $clock] -to $to
          }
          foreach path [find_timing_paths {*}$args] {
            lappend short [get_property $path endpoint] [get_property $path slack]
          }
        }
      }
      set count 0
      set left 0
      foreach {endpoint slack} $short {
        set iterm [load_pin $block $endpoint]
        if {$iterm eq "NULL"} {
          puts "port hold: no pin to delay in front of [get_full_name $endpoint] (slack $slack)"
          incr left
          continue
        }
        # a port's own setup slack stands for the input of the cell that drives it
        set setup [get_property $endpoint slack_max]
        if {$setup eq "" || $setup eq "INF" || $setup < $setup_room} {
          puts "port hold: [get_full_name $endpoint] left at hold slack $slack, setup slack $setup"
          incr left
          continue
        }
        insert $block $cell $iterm $added
        incr added
        incr count
      }
      puts "port hold pass $pass: [expr {[llength $short] / 2}] short port paths, $count delay cells, $left left"
      if {$count == 0} {
        break
      }
    }
    return $added
  }
}
port_hold::repair {clk pclk} sg13g2_dlygate4sd3_1 0.05 1.0 4

# repair_timing can leave hold misses (RSZ-0064): each such endpoint whose setup has room for it gets
# a delay cell of its own in front of the pin
proc hold_delay_cells {cell setup_room} {
  set added 0
  set skipped 0
  # the endpoints first: an edit of the netlist invalidates the paths. They are kept as pins, since
  # the database escapes the brackets in register names and a lookup by the timer's name misses them
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
    lappend endpoints [get_property $path endpoint]
  }
  foreach pin $endpoints {
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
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
    set iterm [sta::sta_to_db_pin $pin]
    set old [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco${::eco_tag}_hold_$added]
    set new [odb::dbNet_create $block eco${::eco_tag}_hold_net_$added]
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
report_stage repaired
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "nets touched by the repair: [dict size $touched], wires destroyed: $destroyed"
global_route -end_incremental -congestion_report_file $out/${eco_tag}_congestion.rpt
global_connect
write_db $out/${eco_tag}_1_repair.odb
