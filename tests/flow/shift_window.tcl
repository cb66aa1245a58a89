source flow/kit.tcl
set corner $::env(CORNER)
set reports $::env(REPORT_DIR)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

foreach file [list $::env(DB) $::env(SPEF)] {
  if {![file exists $file]} {
    puts "FAIL missing $file"
    exit 1
  }
}
if {$corner ni {slow fast}} {
  puts "FAIL CORNER is $corner, not slow or fast"
  exit 1
}
file mkdir $reports

# the final database, the views' extraction of one corner, the shift constraints
set ::clock_tree_built 1
read_db $::env(DB)
read_timing_views
read_spef -corner $corner $::env(SPEF)
read_constraints shift
# EXTRA_SDC is read after the mode's files, as a bad input on which the check must fail
# (constraints/crossings.sdc takes the hold checks between the clocks away)
if {[info exists ::env(EXTRA_SDC)]} {
  read_sdc $::env(EXTRA_SDC)
  puts "EXTRA_SDC: $::env(EXTRA_SDC) read after the shift constraints"
}
set_propagated_clock [all_clocks]

# every endpoint's worst path from one clock to the other, from the report: start, end pin, slack and
# whether a lockup latch launches it. Each slack is held against the timer's own.
proc crossing_paths {from to side} {
  global corner reports
  set options [list -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -scenes $corner \
    -group_path_count 100000 -endpoint_path_count 1]
  set found {}
  foreach path [find_timing_paths {*}$options] {
    dict set found [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  set report $reports/shift_window_${corner}_${from}_${to}_$side.rpt
  report_checks {*}$options -format full_clock_expanded -digits 4 -no_line_splits > $report
  set channel [open $report]
  set text [read $channel]
  close $channel

  set paths {}
  set start ""
  set describe 0
  foreach line [split $text "\n"] {
    if {[regexp {^Startpoint: (\S+)(.*)$} $line -> start kind]} {
      set latch [string match "*level-sensitive latch*" $kind]
      set describe [expr {$kind eq ""}]
      set pin ""
      set arrived 0
    } elseif {$describe} {
      set latch [string match "*level-sensitive latch*" $line]
      set describe 0
    } elseif {[regexp {^\s+-?[0-9.]+\s+-?[0-9.]+ [v^] (\S+) \((\w+)\)$} $line -> name cell] && !$arrived} {
      set pin $name
      if {$cell eq "sg13g2_dllrq_1"} {
        set latch 1
      }
    } elseif {[regexp {data arrival time$} $line]} {
      set arrived 1
    } elseif {[regexp {slack} $line]} {
      if {![regexp {^\s*(-?[0-9]+\.[0-9]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
        fail "$from to $to $side: unparsed slack line in $report: $line"
        continue
      }
      if {$start eq "" || $pin eq ""} {
        fail "$from to $to $side: a slack without its start or end in $report"
      } elseif {![dict exists $found $pin]} {
        fail "$from to $to $side: $pin is in $report but not among the timer's paths"
      } elseif {abs($slack - [dict get $found $pin]) > 0.0001} {
        fail "$from to $to $side: $pin has slack $slack in $report and [dict get $found $pin] in the timer"
      }
      lappend paths [list $start $pin $slack $latch]
      set start ""
    }
  }
  if {[llength $paths] != [dict size $found]} {
    fail "$from to $to $side: [llength $paths] paths in $report, [dict size $found] found"
  }
  return $paths
}

# The cells' setup and hold checks on D carry no condition on SCE, so STA still times the functional
# paths into the scan flops' D pins. Shift holds SCE at 1 and takes SCD, so these are left out.
proc unselected {pin} {
  set cell [get_cells -of_objects [get_pins $pin]]
  if {![string match sg13g2_sdf* [get_property $cell ref_name]] || [get_property [get_pins $pin] lib_pin_name] ne "D"} {
    return 0
  }
  set enable [get_pins -of_objects $cell -filter "lib_pin_name == SCE"]
  return [expr {[sta::pin_sim_logic_value $enable] eq "1"}]
}

# A pclk edge t later than clk's moves every capture into pclk and every launch out of it t later, so the
# lag is bounded by the hold slacks from clk to pclk and the setup slacks from pclk to clk. A lead moves
# them earlier, so the setup slacks from clk to pclk and the hold slacks from pclk to clk bound it. The
# slacks keep the clock uncertainty and the derates as margin.
set bounds {lead {} lag {}}
foreach {from to side bound} {clk pclk max lead clk pclk min lag pclk clk max lag pclk clk min lead} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set functional {}
  set through 0
  foreach path [crossing_paths $from $to $side] {
    lassign $path start end slack latch
    if {!$latch && [unselected $end]} {
      lappend functional $slack
      continue
    }
    puts [format "%s %s %s to %s: %s to %s, slack %s" $corner $check $from $to $start $end $slack]
    if {!$latch} {
      fail "$start to $end crosses from $from to $to through no lockup latch"
      continue
    }
    if {$slack < 0} {
      fail "$start to $end: $check slack $slack ns from $from to $to"
    }
    dict lappend bounds $bound [list $slack "$check $from to $to, $start to $end"]
    incr through
  }
  if {[llength $functional]} {
    puts [format "%s %s %s to %s: %d paths to D pins that shift does not select, left out, worst slack %s" \
      $corner $check $from $to [llength $functional] [lindex [lsort -real $functional] 0]]
  }
  if {!$through} {
    fail "$corner: no $check path from $from to $to through a lockup latch"
  }
}

if {$failures} {
  puts "shift_window $corner: $failures failures"
  exit 1
}
foreach bound {lead lag} {
  lassign [lindex [lsort -real -index 0 [dict get $bounds $bound]] 0] slack which
  dict set window $bound $slack
  puts "$corner $bound bound: $slack ns, $which"
}
puts [format "shift_window %s: pclk may lead clk by %.3f ns and lag it by %.3f ns at the pins" \
  $corner [dict get $window lead] [dict get $window lag]]
puts PASS
