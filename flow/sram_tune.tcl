namespace eval sram_clock {
  proc pin_arrival {inst pin} {
    return [arrival [get_pins [$inst getName]/$pin]]
  }

  # each SRAM tap is tried against its neighbours by measurement: the best of the candidates whose
  # estimate, with the wire delay fitted on the present taps, comes nearest the wanted lead
  proc tune {lead} {
    set block [ord::get_db_block]
    set arrivals [register_arrivals]
    set buffers {}
    set fits {}
    foreach buffer [$block getInsts] {
      if {![string match sram_clock_buffer_* [$buffer getName]]} {
        continue
      }
      lappend buffers $buffer
      set tap [[$buffer findITerm A] getNet]
      set driver [tap_driver $tap]
      set distance [distance $driver [$buffer findITerm A]]
      if {$distance > 100} {
        lappend fits [expr {([pin_arrival $buffer A] - [arrival_of $driver]) / ($distance * $distance)}]
      }
    }
    if {[llength $fits] == 0} {
      error "no tap far enough to fit the wire delay"
    }
    set wire [lindex [lsort -real $fits] [expr {[llength $fits] / 2}]]
    puts [format "tap wire delay fitted: %.3g ns/um2" $wire]

    foreach buffer $buffers {
      set macro [macro_of $buffer]
      set name [$macro getName]
      set reference [reference [string range $name 0 [string last . $name]] $arrivals]
      set target [expr {$reference - $lead}]
      set inner [expr {[pin_arrival $macro A_CLK] - [pin_arrival $buffer A]}]
      set candidates {}
      foreach net [$block getNets] {
        if {![regexp {^clknet_(leaf_)?[0-9]+(_[0-9]+)*_clk(_regs)?$} [$net getName]] || [loads $net] >= 7} {
          continue
        }
        set driver [tap_driver $net]
        if {$driver eq ""} {
          continue
        }
        set distance [distance $driver [$buffer findITerm A]]
        if {$distance > 900} {
          continue
        }
        set estimate [expr {[arrival_of $driver] + $wire * $distance * $distance + $inner}]
        lappend candidates [list [expr {abs($estimate - $target)}] $net]
      }
      set best_error 1e9
      set best {}
      foreach candidate [lrange [lsort -real -index 0 $candidates] 0 3] {
        set net [lindex $candidate 1]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        estimate_parasitics -placement
        set error [expr {abs([pin_arrival $macro A_CLK] - $target)}]
        if {$error < $best_error} {
          set best_error $error
          set best $net
        }
      }
      if {$best eq ""} {
        error "no ungated tap for $name"
      }
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $best
      ungated $buffer
      puts [format "sram %s: tap %s, lead off by %.3f ns" $name [$best getName] $best_error]
    }
    estimate_parasitics -placement
  }

  # a tap must reach the clk port through buffers alone, never through a clock gate
  proc ungated {buffer} {
    set net [[$buffer findITerm A] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "clk"} {
          return
        }
      }
      set driver [tap_driver $net]
      if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        error "[$buffer getName] is fed through [$net getName], not by buffers from clk"
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    error "[$buffer getName]: no clk port within 64 buffers"
  }

  proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr count
      }
    }
    return $count
  }

  proc tap_driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  proc arrival_of {iterm} {
    return [arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  }

  proc distance {from to} {
    lassign [$from getAvgXY] found x0 y0
    lassign [$to getAvgXY] found x1 y1
    return [expr {(abs($x0 - $x1) + abs($y0 - $y1)) / 1000.0}]
  }

  proc macro_of {buffer} {
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        return [$iterm getInst]
      }
    }
    error "[$buffer getName] drives no SRAM"
  }

}
