namespace eval sram_clock {
  variable hooks {}

  proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
      error "no clock arrival at [get_full_name $pin]"
    }
    return $value
  }

  # clock pins of the registers of clk, with the wrapper registers of each SRAM apart
  proc register_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock clk -clock_pins] {
      set name [get_full_name $pin]
      if {[string match *.u_macro/* $name]} {
        continue
      }
      lappend arrivals [list $name [arrival $pin]]
    }
    return $arrivals
  }

  proc mean {values} {
    if {[llength $values] == 0} {
      error "mean of nothing"
    }
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    return [expr {$sum / [llength $values]}]
  }

  # the reference of an SRAM is the mean arrival at the registers of its wrapper
  proc reference {prefix arrivals} {
    set values {}
    foreach entry $arrivals {
      if {[string first $prefix [lindex $entry 0]] == 0} {
        lappend values [lindex $entry 1]
      }
    }
    return [mean $values]
  }

  # taps: tree nets below a clock buffer with room for one more load
  proc taps {block} {
    set taps {}
    foreach net [$block getNets] {
      if {![string match clknet_* [$net getName]]} {
        continue
      }
      set driver {}
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } else {
          incr loads
        }
      }
      if {$driver eq "" || $loads >= 7} {
        continue
      }
      set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
      lassign [$driver getAvgXY] found x y
      lappend taps [list $net [arrival [get_pins $name]] $x $y $loads]
    }
    return $taps
  }

  proc choose {taps target x y used} {
    set best {}
    set best_cost 1e9
    foreach tap $taps {
      lassign $tap net tap_arrival tap_x tap_y loads
      if {[dict exists $used [$net getName]] && $loads + [dict get $used [$net getName]] >= 7} {
        continue
      }
      set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
      if {$distance > 500} {
        continue
      }
      set cost [expr {abs($tap_arrival + 0.00015 * $distance - $target) + 0.0002 * $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $net
      }
    }
    if {$best eq ""} {
      error "no tap for target $target ns near ($x, $y)"
    }
    return $best
  }

  # one buffer an SRAM beside its clock pins, fed from the tap whose arrival leaves the pins
  # the given lead ahead of the wrapper registers; a second pass corrects the buffer delay
  proc hook {pins lead} {
    variable hooks
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set groups [dict create]
    foreach iterm $pins {
      dict lappend groups [[$iterm getInst] getName] $iterm
    }

    set arrivals [register_arrivals]
    set taps [taps $block]
    set used [dict create]
    set index 0
    dict for {macro iterms} $groups {
      set inst [$block findInst $macro]
      set prefix "[string range $macro 0 [string last . $macro]]"
      set target [expr {[reference $prefix $arrivals] - $lead}]
      set sum_x 0
      set pin_y 0
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        incr sum_x $pin_x
      }
      set x [expr {$sum_x / [llength $iterms]}]
      set box [$inst getBBox]
      if {$pin_y >= [$box yMax]} {
        set y [expr {$pin_y + 4000}]
      } else {
        set y [expr {$pin_y - 8000}]
      }
      set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block sram_clock_$index]
      $net setSigType CLOCK
      [$buffer findITerm X] connect $net
      foreach iterm $iterms {
        $iterm connect $net
      }
      set tap [choose $taps [expr {$target - 0.15}] $x $y $used]
      [$buffer findITerm A] connect $tap
      dict incr used [$tap getName]
      lappend hooks [list $macro $buffer $prefix $x $y $tap]
      incr index
    }

    estimate_parasitics -placement
    set arrivals [register_arrivals]
    set corrected {}
    set used [dict create]
    foreach hook $hooks {
      lassign $hook macro buffer prefix x y tap
      set buffer_name [$buffer getName]
      set delay [expr {[arrival [get_pins $macro/A_CLK]] - [arrival [get_pins $buffer_name/A]]}]
      set target [expr {[reference $prefix $arrivals] - $lead - $delay}]
      [$buffer findITerm A] disconnect
      set tap [choose $taps $target $x $y $used]
      [$buffer findITerm A] connect $tap
      dict incr used [$tap getName]
      lappend corrected [list $macro $buffer $prefix $x $y $tap]
    }
    set hooks $corrected
    estimate_parasitics -placement
  }

  proc report {} {
    set block [ord::get_db_block]
    set arrivals [register_arrivals]
    set values {}
    foreach entry $arrivals {
      lappend values [lindex $entry 1]
    }
    set sorted [lsort -real $values]
    set count [llength $sorted]
    puts [format "clk registers %d: arrival min %.3f, 5%% %.3f, mean %.3f, 95%% %.3f, max %.3f ns" $count \
      [lindex $sorted 0] [lindex $sorted [expr {$count / 20}]] [mean $values] \
      [lindex $sorted [expr {$count - 1 - $count / 20}]] [lindex $sorted end]]
    foreach buffer [$block getInsts] {
      if {![string match sram_clock_buffer_* [$buffer getName]]} {
        continue
      }
      set tap [[[$buffer findITerm A] getNet] getName]
      foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        set macro [$iterm getInst]
        if {![[$macro getMaster] isBlock]} {
          continue
        }
        set name [$macro getName]
        set reference [reference [string range $name 0 [string last . $name]] $arrivals]
        set value [arrival [get_pins $name/[[$iterm getMTerm] getName]]]
        puts [format "sram %s/%s arrival %.3f ns, wrapper registers %.3f ns, lead %.3f ns, tap %s" \
          $name [[$iterm getMTerm] getName] $value $reference [expr {$reference - $value}] $tap]
      }
    }
  }
}
