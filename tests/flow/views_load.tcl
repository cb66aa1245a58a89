source flow/kit.tcl
set out $::env(OUT_DIR)
# the sign-off's timing of mode func at the slow corner, and beside it at the fast corner
set signoff $::env(SIGNOFF_TIMING)
set signoff_fast [file join [file dirname $signoff] fast_1p32V_m40C]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# frozen outline and layers
set width 3313.44
set height 2256.66
set signal_layers {north Metal2 west Metal3}
set obstruction_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# the slow view for setup and the fast one for hold, each with the cells' Liberty of its corner for the SDC's drivers
define_corners slow fast
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $out/ofe.lef
read_liberty -corner slow $cell_libraries/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cell_libraries/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner slow $out/ofe_slow.lib
read_liberty -corner fast $out/ofe_fast.lib

# the abstract
set master [[ord::get_db] findMaster ofe]
if {$master eq "NULL"} {
  error "$out/ofe.lef holds no macro ofe"
}
if {[$master getType] ne "BLOCK"} {
  fail "ofe is of class [$master getType], not BLOCK"
}
if {[um [$master getWidth]] != $width || [um [$master getHeight]] != $height} {
  fail "outline [um [$master getWidth]] x [um [$master getHeight]] um, frozen at $width x $height"
}

set signals {}
set supply_pins {VDD 0 VSS 0}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          fail "$name has a pin on [[$box getTechLayer] getName]"
        }
        dict incr supply_pins $name
      }
    }
    continue
  }
  lappend signals $name [string tolower [$mterm getIoType]]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMax] == [$master getHeight]} {
        set edge north
      } elseif {[$box xMin] == 0} {
        set edge west
      } else {
        fail "$name at ([um [$box xMin]], [um [$box yMin]]) is on no edge"
        continue
      }
      if {[dict get $signal_layers $edge] ne $layer} {
        fail "$name on the $edge edge is on $layer"
      }
    }
  }
}
puts "signal pins: [dict size $signals], supply pins: $supply_pins"
dict for {name count} $supply_pins {
  if {$count != 6} {
    fail "$name has $count pins, not 6"
  }
}

set covered {}
foreach box [$master getObstructions] {
  dict set covered [[$box getTechLayer] getName] 1
}
puts "obstructions on: [dict keys $covered]"
if {[lsort [dict keys $covered]] ne [lsort $obstruction_layers]} {
  fail "obstructions on [dict keys $covered], expected $obstruction_layers"
}

# the Liberty view against the abstract
set cell [get_lib_cells ofe_slow/ofe]
set modelled {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      dict set modelled [get_name $member] [sta::liberty_port_direction $member]
    }
    $members finish
  } else {
    dict set modelled [get_name $port] [sta::liberty_port_direction $port]
  }
}
$ports finish
dict for {name direction} $signals {
  if {![dict exists $modelled $name]} {
    fail "$name is in the abstract but not in the Liberty view"
  } elseif {[dict get $modelled $name] ne $direction} {
    fail "$name is [dict get $modelled $name] in the Liberty view and $direction in the abstract"
  }
}
dict for {name direction} $modelled {
  if {![dict exists $signals $name] && $name ni {VDD VSS}} {
    fail "$name is in the Liberty view but not in the abstract"
  }
}

# a top with the block as its only instance, each port passed through
set buses {}
dict for {name direction} $signals {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    set high [expr {[dict exists $buses $base] ? max($bit, [lindex [dict get $buses $base] 1]) : $bit}]
    dict set buses $base [list $direction $high]
  } else {
    dict set buses $name [list $direction -1]
  }
}
set verilog [open $out/views_top.v w]
puts $verilog "module views_top ([join [dict keys $buses] {, }]);"
dict for {name shape} $buses {
  lassign $shape direction high
  puts $verilog "  $direction [expr {$high >= 0 ? "\[$high:0\] " : ""}]$name;"
}
puts $verilog "  ofe u_ofe ([join [lmap name [dict keys $buses] {string cat . $name ( $name )}] {, }]);"
puts $verilog "endmodule"
close $verilog
read_verilog $out/views_top.v
link_design views_top


# the sign-off's reports: every slack line of one side, the clocks, and the reference pin of each clock with its
# mean arrival (midway between early and late)
proc signoff_lines {file kind} {
  set channel [open $file]
  set lines {}
  while {[gets $channel line] >= 0} {
    if {[string match "$kind\t*" $line]} {
      lappend lines [split $line \t]
    }
  }
  close $channel
  if {![llength $lines]} {
    error "no $kind line in $file"
  }
  return $lines
}

# {port slack}: the report keeps each endpoint's worst path only, so an input's slack is the worst over the
# endpoints whose worst path starts at it
proc port_slacks {file side roles} {
  set slacks {}
  foreach line [signoff_lines $file slack] {
    lassign $line kind found role is_port slack endpoint startpoint
    if {$found ne $side || $role ni $roles} {
      continue
    }
    set key [expr {$is_port ? $endpoint : $startpoint}]
    if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
      dict set slacks $key $slack
    }
  }
  if {![dict size $slacks]} {
    error "$file has no $side slack of the roles $roles"
  }
  return $slacks
}

set references {}
foreach {corner folder} [list slow $signoff fast $signoff_fast] {
  foreach line [signoff_lines $folder/sta.tsv reference] {
    lassign $line kind clock pin mean
    dict set references $corner $clock [list $pin $mean]
  }
}
set setup_slacks [port_slacks $signoff/sta.tsv max {setup recovery {output setup}}]
set hold_slacks [port_slacks $signoff_fast/sta.tsv min {hold removal {output hold}}]

set budgets {}
set channel [open $signoff/effective.sdc]
while {[gets $channel line] >= 0} {
  if {[regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\w+)\}\] .*-max .*\[get_ports \{([^\}]+)\}\]\s*$} $line -> kind delay clock port]} {
    dict set budgets $port [list $kind $delay $clock]
  }
}
close $channel
if {![dict size $budgets]} {
  error "$signoff/effective.sdc holds no -max port delay"
}

# the SDC view of mode func, which the top reads as the sign-off's environment: clocks, uncertainty, derates, the
# data inputs' drivers, loads and port delays. The views' arcs and the view's delays count from the clock at the
# block's pins, at the slew of the sign-off's clock driver and without its delay, so the top's clock ports are
# driven ideally: the set_driving_cell of the clock ports is left out.
set view $out/ofe_func.sdc
set channel [open $view]
set text [read $channel]
close $channel
set view_derates {}
set view_references {}
foreach line [split $text \n] {
  if {[regexp {^set_timing_derate\s+-(early|late)\s+-(cell_delay|net_delay)\s+([0-9.]+)\s*$} $line -> side kind factor]} {
    dict set view_derates $side,$kind $factor
  } elseif {[regexp {^#\s+(\w+), (slow|fast): ([-0-9.]+) ns (?:late|early) at (\S+), ([-0-9.]+) ns with the driver$} $line -> clock corner latency pin arrival]} {
    dict set view_references $clock $corner [list $pin $latency $arrival]
  }
}
set command ""
set clock_drivers 0
foreach line [split $text \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^\s*set_driving_cell\s.*\s(\[get_ports [^\n]+\])\s*$} $command -> ports]} {
    set clocks [lmap clock [all_clocks] {get_name $clock}]
    set names [lmap port [uplevel #0 [list subst $ports]] {get_full_name $port}]
    set on_clocks [lmap name $names {expr {$name in $clocks ? $name : [continue]}}]
    if {[llength $on_clocks] == [llength $names]} {
      incr clock_drivers
      set command ""
      continue
    } elseif {[llength $on_clocks]} {
      error "$view: set_driving_cell mixes clock ports with others"
    }
  }
  uplevel #0 $command
  set command ""
}
if {!$clock_drivers} {
  fail "$view sets no driver on the clock ports"
}
set_propagated_clock [all_clocks]

# the Liberty views state the derates that their check arcs carry, and they are the SDC's
if {[dict size $view_derates] != 4} {
  fail "$view sets [dict size $view_derates] of the four derates (early and late, cells and nets)"
}
foreach corner {slow fast} {
  set channel [open $out/ofe_$corner.lib]
  set lib [read $channel]
  close $channel
  if {![regexp {comment\s*:\s*"setup and hold arcs with the sign-off's derates: early ([0-9.]+) on cells and ([0-9.]+) on nets, late ([0-9.]+) and ([0-9.]+)[;"]} $lib -> early_cell early_net late_cell late_net]} {
    fail "ofe_$corner.lib does not state that its setup and hold arcs carry the sign-off's derates"
  } elseif {[list $early_cell $early_net $late_cell $late_net] ne [lmap key {early,cell_delay early,net_delay late,cell_delay late,net_delay} {
      expr {[dict exists $view_derates $key] ? [dict get $view_derates $key] : "none"}}]} {
    fail "ofe_$corner.lib carries derates $early_cell $early_net $late_cell $late_net, the SDC view sets $view_derates"
  }
}

# the SDC view's delays against the sign-off's: each holds the budget with the latency from the clock pin to the
# sign-off's own reference pin, late at the slow corner and early at the fast one; with the driver, that pin's
# arrival is 5% off its mean arrival in the sign-off's report
foreach {corner factor} {slow 1.05 fast 0.95} {
  dict for {clock reference} [dict get $references $corner] {
    lassign $reference pin mean
    if {![dict exists $view_references $clock $corner]} {
      fail "$view states no $corner reference arrival for $clock"
      continue
    }
    lassign [dict get $view_references $clock $corner] view_pin latency arrival
    if {$view_pin ne $pin} {
      fail "$view takes $clock at $view_pin at the $corner corner, the sign-off at $pin"
    }
    if {abs($arrival - $factor * $mean) > 0.001 + 0.005 * $mean} {
      fail "$view: $clock arrives at [format %.4f $arrival] ns at the $corner corner, the sign-off's mean there is $mean ns"
    }
    if {$latency <= 0 || $latency > $arrival} {
      fail "$view: $clock's latency [format %.4f $latency] ns at the $corner corner against [format %.4f $arrival] ns with the driver"
    }
  }
}
set view_delays {}
foreach line [split $text \n] {
  if {[regexp {^set_(input|output)_delay ([-0-9.]+) -clock (\w+) -(max|min) .*\[get_ports (.+)\]\s*$} $line -> kind delay clock side ports]} {
    foreach port [lindex [uplevel #0 [list subst "\[list $ports\]"]] 0] {
      dict set view_delays $port $side [list $kind $delay $clock]
    }
  }
}
set checked 0
dict for {port budget} $budgets {
  lassign $budget kind delay clock
  if {![dict exists $view_delays $port max]} {
    fail "$view has no -max delay on $port"
    continue
  }
  lassign [dict get $view_delays $port max] view_kind view_delay view_clock
  if {![dict exists $view_references $view_clock slow]} {
    fail "$port: the view states no slow latency for $view_clock"
    continue
  }
  set late [lindex [dict get $view_references $view_clock slow] 1]
  set expected [expr {$kind eq "input" ? $delay + $late : $delay - $late}]
  if {$view_kind ne $kind || $view_clock ne $clock || abs($view_delay - $expected) > 0.0002} {
    fail "$port: the view gives $view_kind [format %.4f $view_delay] ns against $view_clock, the sign-off's budget $kind $delay against $clock and the latency $late ns"
  }
  incr checked
}
puts "view delays against the sign-off's budgets: $checked ports"

# each port's slack at the top: setup at the slow corner, hold at the fast corner, against the sign-off's. The view
# may be pessimistic; at no port may its slack exceed the sign-off's by more than 0.02 ns.
set compared {res_tready axi_wr_wready pix_tvalid axi_rd_rdata[31] apb_psel pix_tready res_tdata[0] axi_rd_arvalid axi_wr_wdata[0] apb_prdata[0] irq}
set allowed 0.02
set top_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  dict set top_ports [get_full_name $port] [get_property $port direction]
}
puts [format "%-16s %-6s %-5s %-4s %8s %8s %10s" port kind check view top signoff difference]
foreach {check side scene slacks} [list setup max slow $setup_slacks hold min fast $hold_slacks] {
  set counts {input 0 output 0}
  set most {}
  set least {}
  foreach port [dict keys $slacks] {
    if {![dict exists $top_ports $port]} {
      continue
    }
    set kind [dict get $top_ports $port]
    set from [expr {$kind eq "input" ? "-from" : "-to"}]
    set path [lindex [find_timing_paths $from [get_ports $port] -path_delay $side -scenes $scene] 0]
    if {$path eq ""} {
      fail "$port has no $check path through the block at the top"
      continue
    }
    set slack [get_property $path slack]
    set difference [expr {$slack - [dict get $slacks $port]}]
    dict incr counts $kind
    if {![llength $most] || $difference > [lindex $most 1]} {
      set most [list $port $difference]
    }
    if {![llength $least] || $difference < [lindex $least 1]} {
      set least [list $port $difference]
    }
    if {$port in $compared || $difference > $allowed} {
      puts [format "%-16s %-6s %-5s %-4s %8.3f %8.3f %10.3f" $port $kind $check $scene $slack [dict get $slacks $port] $difference]
    }
    if {$difference > $allowed} {
      fail "$port: $check slack [format %.3f $slack] ns at the top against [format %.3f [dict get $slacks $port]] ns in the sign-off, more than $allowed ns above"
    }
  }
  if {[llength $most]} {
    puts "$check, $scene view: [dict get $counts input] inputs and [dict get $counts output] outputs compared, from\
      [format %.3f [lindex $least 1]] ([lindex $least 0]) to [format %.3f [lindex $most 1]] ns ([lindex $most 0]) against the sign-off"
  }
  foreach kind {input output} {
    if {[dict get $counts $kind] == 0} {
      fail "no $kind compared for $check"
    }
  }
}
foreach port $compared {
  if {![dict exists $setup_slacks $port]} {
    fail "the sign-off report has no setup slack for $port"
  }
}

if {$failures} {
  puts "views_load: $failures failures"
  exit 1
}
puts "views_load: pass"
