source flow/kit.tcl
set out $::env(OUT_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

# one corner a session, since write_timing_model merges the arrivals of every corner loaded and the fast view would
# carry the slow corner's clock-to-output
set libraries {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $libraries $corner] cells sram
# the sign-off reads the cells' Liberty from the flow platform, so the views do too. The kit's later revision of it
# puts the slow corner's setup slack 0.24 ns lower.
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach master $macro_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram.lib
}
read_db $out/6_final.odb

# The view's arcs count from the block's pins, and a chip times its own drivers into them: with a driving cell on a
# port, write_timing_model would count that cell into every arc from the port, and with none it would time the port
# at an ideal edge, which makes the clock tree's first buffer faster than the sign-off times it. Each input is therefore characterized at the slew that the sign-off's driver gives it, without the
# driver: the slews come from a session of the corner with every functional constraint, as the sign-off loads them.
if {[info exists ::env(VIEW_SLEW_PASS)]} {
  read_spef $out/ofe_$corner.spef
  foreach sdc [constraint_files func] {
    uplevel #0 [list source $sdc]
  }
  set_propagated_clock [all_clocks]
  read_spef $out/ofe_$corner.spef
  set slews {}
  foreach port [all_inputs] {
    if {[get_property $port direction] ne "input"} {
      continue
    }
    dict set slews [get_full_name $port] [lmap edge {rise fall} {get_property $port slew_max_$edge}]
  }
  set channel [open $::env(VIEW_SLEW_PASS) w]
  puts $channel $slews
  close $channel
  exit
}
set pass $out/ofe_$corner.slews
file delete $pass
if {[catch {exec env VIEW_SLEW_PASS=$pass openroad -no_init -exit [info script] >& $out/views_liberty_${corner}_slews.log} message]} {
  error "the slew session failed ($message); see $out/views_liberty_${corner}_slews.log"
}
set channel [open $pass]
set slews [read $channel]
close $channel
file delete $pass

# The functional constraints, without the drivers (in their place the slews), and without the port delays and the
# ports' loads, which write_timing_model sets aside, as do the check arcs below: ::clock_tree_built stays unset and
# at_mean_arrival answers without timing the tree.
set left_out {}
foreach sdc [constraint_files func] {
  set channel [open $sdc]
  set command ""
  while {[gets $channel line] >= 0} {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {[regexp {^\s*(set_input_delay|set_output_delay|set_load|set_driving_cell)\s} $command -> name]} {
      dict incr left_out $name
      set command ""
      continue
    }
    uplevel #0 $command
    set command ""
  }
  close $channel
}
puts "left out: $left_out"
if {![dict exists $left_out set_driving_cell]} {
  error "[constraint_files func] set no driver"
}
set count 0
foreach port [all_inputs] {
  if {[get_property $port direction] ne "input"} {
    continue
  }
  set name [get_full_name $port]
  if {![dict exists $slews $name]} {
    error "the slew session gives no slew for $name"
  }
  lassign [dict get $slews $name] rise fall
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    error "$name has no slew ($rise, $fall) in the slew session"
  }
  set_input_transition -rise $rise $port
  set_input_transition -fall $fall $port
  incr count
}
puts "inputs at the sign-off drivers' slews: $count, clk at [dict get $slews clk] ns, pclk at [dict get $slews pclk] ns"
set_propagated_clock [all_clocks]

# the sign-off's derates, as the constraints set them
set derates {}
foreach side {early late} {
  foreach kind {cell_delay net_delay} {
    set count 0
    foreach sdc [constraint_files func] {
      set channel [open $sdc]
      foreach line [split [read $channel] \n] {
        if {[regexp "^\\s*set_timing_derate\\s+-$side\\s+-$kind\\s+(\[0-9.\]+)\\s*$" $line -> factor]} {
          dict set derates $side,$kind $factor
          incr count
        }
      }
      close $channel
    }
    if {$count != 1} {
      error "[constraint_files func] set $count $side $kind derates, not one"
    }
  }
}
puts "derates: $derates"

# parasitics go after the constraints, and nothing is timed before write_timing_model
read_spef $out/ofe_$corner.spef

set model $out/ofe_$corner.model.lib
write_timing_model -library_name ofe_$corner $model

# write_timing_model sets the derates aside too, so its setup and hold arcs would carry none, while the sign-off
# times every path with them and a chip does not derate a macro's check arcs. Each check arc is therefore timed
# again here as the tool times it, from the input at time 0 to every register it reaches: setup is the data path
# less the capture clock's latency plus the register's setup time, hold the capture clock's latency less the data
# path plus the hold time, the most over the registers, for each clock edge and each edge at the input. That is done
# once without derates, which must give the tool's own values, and once with the sign-off's, whose values the view
# then holds. The clock-to-output arcs stay as they are: a chip derates them like any cell delay.
sta::set_use_default_arrival_clock 1

proc clock_edge_key {end} {
  set edge [$end target_clk_edge]
  if {$edge eq "NULL" || $edge eq ""} {
    return ""
  }
  set ports [lmap pin [[$edge clock] sources] {get_full_name $pin}]
  if {[llength $ports] != 1} {
    error "clock [get_name [$edge clock]] has sources $ports, not one port"
  }
  return [list [lindex $ports 0] [dict get {^ rise v fall} [$edge transition]]]
}

# A set_max_delay -ignore_clock_latency (the resets' bound) times the wire to the register without its clock, so
# that arc holds the data path and the check alone: less the clock's latency, as the tool writes it, a chip that
# bounds the input the same way would pass a wire longer by the whole clock tree. Every set_max_delay of the
# constraints must be of that kind.
foreach sdc [constraint_files func] {
  set channel [open $sdc]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_max_delay\s} $line] && ![regexp {\s-ignore_clock_latency(\s|$)} $line]} {
      error "$sdc: a set_max_delay that counts the clock's latency: [string trim $line]"
    }
  }
  close $channel
}

# {{input clock_port clock_edge side input_edge} ns}, as the tool times them (tool 1) or as the view holds them
proc check_margins {tool} {
  set margins {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 10000000 -endpoint_path_count 1] {
        set key [clock_edge_key $end]
        if {$key eq ""} {
          continue
        }
        set data [$end data_arrival_time]
        set clock [$end target_clk_delay]
        set check [$end margin]
        set side [$end min_max]
        if {!$tool && [$end is_path_delay]} {
          set clock 0.0
        }
        set margin [sta::time_sta_ui [expr {$side eq "max" ? $data - $clock + $check : $clock - $data + $check}]]
        set key [list $name {*}$key $side $edge]
        if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
          dict set margins $key $margin
        }
      }
    }
  }
  return $margins
}

set derated [check_margins 0]
foreach side {early late} {
  foreach kind {cell_delay net_delay} {
    set_timing_derate -$side -$kind 1.0
  }
}
set nominal [check_margins 1]
puts "check arcs timed: [dict size $derated] with derates, [dict size $nominal] without"
if {[lsort [dict keys $derated]] ne [lsort [dict keys $nominal]]} {
  error "the check arcs with and without derates differ in their ports, clocks or edges"
}

# the view: the tool's text with each check arc's value replaced. Values are written to 5 decimals, as the tool does.
set channel [open $model]
set text [read $channel]
close $channel
if {![regexp {\n\s*time_unit\s*:\s*"1ns"\s*;} $text]} {
  error "$model is not in ns"
}
set lines {}
set pin ""
set related ""
set type ""
set constraint ""
set replaced {}
set worst 0.0
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
  } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> constraint]} {
  } elseif {[regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $line -> head value tail] && $constraint ne ""} {
    if {![regexp {^(setup|hold)_(rising|falling)$} $type -> check clock_edge]} {
      error "$pin: a $type arc, which the check arcs here do not cover"
    }
    set key [list $pin $related [expr {$clock_edge eq "rising" ? "rise" : "fall"}] \
      [expr {$check eq "setup" ? "max" : "min"}] $constraint]
    if {![dict exists $nominal $key]} {
      error "$pin: the timer gives no $check margin against $related for the $constraint edge that the tool wrote"
    }
    if {abs([dict get $nominal $key] - $value) > 0.00002} {
      error "$pin: $check against $related ($constraint) timed at [dict get $nominal $key] ns without derates, the tool wrote $value"
    }
    set line $head[format %.5f [dict get $derated $key]]$tail
    dict set replaced $key 1
    set worst [expr {max($worst, [dict get $derated $key] - $value)}]
    set constraint ""
  } elseif {[regexp {^(\s*comment\s*:\s*)"";(.*)$} $line -> head tail]} {
    set line "$head\"setup and hold arcs with the sign-off's derates: early [dict get $derates early,cell_delay] on cells and\
      [dict get $derates early,net_delay] on nets, late [dict get $derates late,cell_delay] and [dict get $derates late,net_delay];\
      every input at the slew of the sign-off's driver, without the driver's delay\";$tail"
  }
  lappend lines $line
}
if {[dict size $replaced] != [dict size $derated]} {
  error "the view holds [dict size $replaced] check arcs, the timer gives [dict size $derated]"
}
if {![string match "*sign-off's derates*" [join $lines \n]]} {
  error "$model has no comment line to state the derates in"
}
set channel [open $out/ofe_$corner.lib w]
puts -nonewline $channel [join $lines \n]
close $channel
file delete $model
puts "check arcs with derates: [dict size $replaced], at most [format %.5f $worst] ns above the tool's"
