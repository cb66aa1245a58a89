# The register tree reaches the leaves between the engine banks, and between the top row of banks and the
# north edge, through wires that cross the banks, which the routes go round (run J3). Those leaves get a
# feed of their own instead: a trunk up the channel between the two columns of banks, a branch along each
# row channel it passes, each branch padded to the trunk's full depth, and a balanced split of each branch
# to the leaves. Its source is the tree net whose arrival puts the fed port registers nearest the mean.
namespace eval clock_feed {
  variable master sg13g2_buf_16
  variable count 0
  variable step_um 250
  variable dbu 1000

  proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  proc crosses {boxes x0 y0 x1 y1} {
    set left [expr {min($x0, $x1)}]
    set right [expr {max($x0, $x1)}]
    set bottom [expr {min($y0, $y1)}]
    set top [expr {max($y0, $y1)}]
    foreach box $boxes {
      lassign $box xmin ymin xmax ymax
      if {$left < $xmax && $right > $xmin && $bottom < $ymax && $top > $ymin} {
        return 1
      }
    }
    return 0
  }

  # the buffer that drives a net, or empty
  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    return ""
  }

  # a new buffer at (x, y) driven from net; returns its output net
  proc buffer {block net x y} {
    variable master
    variable count
    set name clkfeed_$count
    incr count
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    return $out
  }

  # buffers each step_um from (x0, y0) to (x1, y1) along x, then y; returns the last output net
  proc wire {block net x0 y0 x1 y1} {
    variable step_um
    variable dbu
    set step [expr {$step_um * $dbu}]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set stages [expr {max(1, int(ceil($length / double($step))))}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set travelled [expr {$length * double($stage) / $stages}]
      if {$travelled <= abs($x1 - $x0)} {
        set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $travelled}]
        set y $y0
      } else {
        set x $x1
        set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($travelled - abs($x1 - $x0))}]
      }
      set net [buffer $block $net $x $y]
    }
    return $net
  }

  # a balanced split of leaves {inst x} along a channel at height y from net, depth levels deep, eight
  # leaves at most a node
  proc split {block net leaves y depth} {
    set sum 0
    foreach leaf $leaves {
      set sum [expr {$sum + [lindex $leaf 1]}]
    }
    set x [expr {$sum / double([llength $leaves])}]
    set node [buffer $block $net $x $y]
    if {$depth == 1} {
      if {[llength $leaves] > 8} {
        error "clock_feed: [llength $leaves] leaves under one node at y [expr {$y / 1000.0}] um"
      }
      foreach leaf $leaves {
        set input [[lindex $leaf 0] findITerm A]
        lappend ::port_skew::emptied [[$input getNet] getName]
        $input disconnect
        $input connect $node
      }
      return
    }
    set leaves [lsort -real -index 1 $leaves]
    set half [expr {([llength $leaves] + 1) / 2}]
    split $block $node [lrange $leaves 0 [expr {$half - 1}]] $y [expr {$depth - 1}]
    if {[llength $leaves] > $half} {
      split $block $node [lrange $leaves $half end] $y [expr {$depth - 1}]
    }
  }

  proc build {block clock} {
    variable dbu
    set dbu [$block getDbUnitsPerMicron]
    set banks {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match u_engine.u_bank* [$inst getName]]} {
        lappend banks $inst
      }
    }
    set boxes [lmap inst $banks {box_of $inst}]
    set low_right [tcl::mathfunc::max {*}[lmap inst $banks {expr {[string match *_low* [$inst getName]] ? [lindex [box_of $inst] 2] : -1}}]]
    set high_left [tcl::mathfunc::min {*}[lmap inst $banks {expr {[string match *_high* [$inst getName]] ? [lindex [box_of $inst] 0] : 1e12}}]]
    set left [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set right [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set gap_x [expr {($low_right + $high_left) / 2.0}]
    set rows [lsort -unique -integer -index 0 [lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]
    set core_top [[$block getCoreArea] yMax]

    # the channels above each row of banks, and the strip above the top row
    set bands {}
    for {set index 0} {$index < [llength $rows]} {incr index} {
      set bottom [lindex $rows $index 1]
      set top [expr {$index + 1 < [llength $rows] ? [lindex $rows [expr {$index + 1}] 0] : $core_top}]
      lappend bands [list $bottom $top]
    }

    # leaves of the ungated register tree in a band whose wire from the tree crosses a bank
    lassign [::clock_arrival::measure $clock] name pins means
    set registers [port_skew::port_registers $block]
    set own ""
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {[dict exists $registers [[$iterm getInst] getName]]} {
        set candidate [port_skew::root [$iterm getNet]]
        if {[string match *_regs $candidate] || $own eq ""} {
          set own $candidate
        }
      }
    }
    set fed [dict create]
    foreach inst [$block getInsts] {
      if {![string match clkbuf_leaf_*_clk_regs [$inst getName]]} {
        continue
      }

      # a leaf that drives a clock gate stays on the tree, whose shorter branch the gated tree below it is
      # balanced against (on J2's netlist, a cluster table register 1.3 ns late when its gate was fed)
      set gates 0
      foreach load [[[$inst findITerm X] getNet] getITerms] {
        if {[$load isInputSignal] && [string match *lgcp* [[[$load getInst] getMaster] getName]]} {
          incr gates
        }
      }
      if {$gates} {
        continue
      }
      set input [$inst findITerm A]
      if {[$input getNet] eq "NULL" || [port_skew::root [$input getNet]] ne $own} {
        continue
      }
      lassign [$input getAvgXY] found x y
      set band ""
      for {set index 0} {$index < [llength $bands]} {incr index} {
        lassign [lindex $bands $index] bottom top
        if {$y > $bottom && $y < $top && $x > $left && $x < $right} {
          set band $index
        }
      }
      if {$band eq ""} {
        continue
      }
      set up [driver [$input getNet]]
      while {$up ne "" && [string match *_far_* [$up getName]]} {
        set up [driver [[$up findITerm A] getNet]]
      }
      if {$up eq ""} {
        continue
      }
      lassign [[$up findITerm X] getAvgXY] found ux uy
      if {[crosses $boxes $ux $uy $x $y]} {
        dict lappend fed $band [list $inst $x]
      }
    }
    if {![dict size $fed]} {
      puts "clock feed: no leaf behind the banks"
      return
    }

    # the source: the tree net driven nearest the trunk's foot, for now
    set foot_y [expr {[lindex $rows 0 0] - 20 * $dbu}]
    set source ""
    set best ""
    foreach net [$block getNets] {
      if {![regexp {^clknet_[1-3]_[0-9]+_[0-9]+_clk_regs$} [$net getName]]} {
        continue
      }
      set drive [driver $net]
      lassign [[$drive findITerm X] getAvgXY] found x y
      set distance [expr {abs($x - $gap_x) + abs($y - $foot_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set source $net
      }
    }
    lassign [[[driver $source] findITerm X] getAvgXY] found sx sy
    set first_count $::clock_feed::count
    set trunk [wire $block $source $sx $sy $gap_x $foot_y]
    set first [$block findInst clkfeed_$first_count]

    # the trunk: a node at each band that has leaves, the stages counted
    set top_band [tcl::mathfunc::max {*}[dict keys $fed]]
    set depth_at [dict create]
    set taps [dict create]
    set here_y $foot_y
    set stages 0
    for {set band 0} {$band <= $top_band} {incr band} {
      lassign [lindex $bands $band] bottom top
      set band_y [expr {($bottom + $top) / 2.0}]
      set before $::clock_feed::count
      set trunk [wire $block $trunk $gap_x $here_y $gap_x $band_y]
      incr stages [expr {$::clock_feed::count - $before}]
      set here_y $band_y
      dict set taps $band $trunk
      dict set depth_at $band $stages
    }

    # each band's branch, padded to the top band's depth, split west and east of the trunk
    set levels 1
    dict for {band leaves} $fed {
      foreach side {west east} {
        set count [llength [lsearch -all -inline -exact [lmap leaf $leaves {expr {[lindex $leaf 1] < $gap_x ? "west" : "east"}}] $side]]
        while {$count > 8 * (1 << ($levels - 1))} {
          incr levels
        }
      }
    }
    dict for {band leaves} $fed {
      lassign [lindex $bands $band] bottom top
      set band_y [expr {($bottom + $top) / 2.0}]
      set net [dict get $taps $band]
      for {set pad [dict get $depth_at $band]} {$pad < $stages} {incr pad} {
        set net [buffer $block $net $gap_x $band_y]
      }
      set sides [dict create west {} east {}]
      foreach leaf $leaves {
        dict lappend sides [expr {[lindex $leaf 1] < $gap_x ? "west" : "east"}] $leaf
      }
      dict for {side group} $sides {
        if {[llength $group]} {
          split $block $net $group $band_y $levels
        }
      }
      puts [format "clock feed: band %d at y %.1f um, %d leaves, %d trunk stages padded to %d" $band \
        [expr {$band_y / $dbu}] [llength $leaves] [dict get $depth_at $band] $stages]
    }
    puts "clock feed: [expr {$::clock_feed::count - $first_count}] buffers from [$source getName], [$first getName] first"
    puts "clock feed: [port_skew::prune $block] buffers left without loads removed"
    return $first
  }

  # the mean offset from the clock's mean of the port registers behind the feed, at each corner
  proc offset {block clock first} {
    lassign [::clock_arrival::measure $clock] name pins means
    set registers [port_skew::port_registers $block]
    set sums [dict create]
    set counted 0
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {![dict exists $registers [[$iterm getInst] getName]]} {
        continue
      }
      set up [driver [$iterm getNet]]
      set behind 0
      for {set depth 0} {$depth < 40 && $up ne ""} {incr depth} {
        if {$up eq $first} {
          set behind 1
          break
        }
        set input [$up findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
          break
        }
        set up [driver [$input getNet]]
      }
      if {!$behind} {
        continue
      }
      incr counted
      dict for {corner time} $corners {
        if {![dict exists $sums $corner]} {
          dict set sums $corner 0.0
        }
        dict set sums $corner [expr {[dict get $sums $corner] + ($time - [dict get $means $corner]) * 1e9}]
      }
    }
    return [list $counted [dict map {corner sum} $sums {expr {$sum / $counted}}]]
  }

  # the feed's source moved up or down the tree to the net whose arrival brings the fed port registers'
  # mean offset nearest zero at the slow corner
  proc tune {block clock first} {
    lassign [offset $block $clock $first] counted offsets
    set now [dict get $offsets slow]
    puts [format "clock feed: %d port registers behind it, %.3f ns from the mean (slow), %.3f (fast)" $counted $now [dict get $offsets fast]]
    set input [$first findITerm A]
    set source [$input getNet]
    set here [port_skew::pin_arrival [[driver $source] findITerm X] $clock]
    set candidates {}
    set net $source
    for {set level 0} {$level < 4} {incr level} {
      set drive [driver $net]
      if {$drive eq "" || ![regexp {^sg13g2_buf_[0-9]+$} [[$drive getMaster] getName]]} {
        break
      }
      set net [[$drive findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
      set up [driver $net]
      if {$up eq ""} {
        break
      }
      lappend candidates $net
    }
    foreach load [$source getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $first && [regexp {^clkbuf_} [[$load getInst] getName]]} {
        lappend candidates [[[$load getInst] findITerm X] getNet]
      }
    }
    set choice ""
    set choice_off [expr {abs($now)}]
    foreach net $candidates {
      set there [port_skew::pin_arrival [[driver $net] findITerm X] $clock]
      set predicted [expr {$now - ([dict get $here slow] - [dict get $there slow]) * 1e9}]
      if {abs($predicted) < $choice_off} {
        set choice $net
        set choice_off [expr {abs($predicted)}]
      }
    }
    if {$choice ne ""} {
      $input disconnect
      $input connect $choice
      puts [format "clock feed: source %s to %s, predicted %.3f ns" [$source getName] [$choice getName] $choice_off]
    }
  }
}
