namespace eval port_skew {
  # the ports with a budget in func mode (constraints/interface_at_speed.sdc), whose registers the
  # sign-off holds within 0.5 ns of their clock's mean arrival
  variable inputs {pix_tdata[*] pix_tvalid pix_tuser pix_tlast axi_wr_awready axi_wr_wready axi_wr_bresp[*]
    axi_wr_bvalid axi_rd_arready axi_rd_rdata[*] axi_rd_rresp[*] axi_rd_rlast axi_rd_rvalid res_tready
    apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[*]}
  variable outputs {pix_tready axi_wr_aw*[*] axi_wr_awvalid axi_wr_wdata[*] axi_wr_wstrb[*] axi_wr_wlast
    axi_wr_wvalid axi_wr_bready axi_rd_ar*[*] axi_rd_arvalid axi_rd_rready res_tdata[*] res_tvalid res_tlast
    apb_prdata[*] apb_pready apb_pslverr irq scan_out[*]}

  # the database names of the registers that the ports' paths start or end at, found through the
  # logic between them and the ports (the timer's all_fanin and all_fanout are not in OpenROAD's)
  proc port_registers {block} {
    variable inputs
    variable outputs
    set registers [dict create]
    foreach cell [all_registers -cells] {
      dict set registers [[sta::sta_to_db_inst $cell] getName] 1
    }
    set found [dict create]
    set seen [dict create]
    set queue {}
    foreach port [get_ports $inputs] {
      lappend queue [[$block findBTerm [get_full_name $port]] getNet]
    }
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
          continue
        }
        if {[dict exists $registers [$inst getName]]} {
          dict set found [$inst getName] 1
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend queue [$out getNet]
          }
        }
      }
    }
    set seen [dict create]
    set queue {}
    foreach port [get_ports $outputs] {
      lappend queue [[$block findBTerm [get_full_name $port]] getNet]
    }
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
          continue
        }
        if {[dict exists $registers [$inst getName]]} {
          dict set found [$inst getName] 1
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend queue [$input getNet]
          }
        }
      }
    }
    return $found
  }

  # {net {corner seconds}}: the mean arrival at the register clock pins of each net of the clock
  proc net_arrivals {pins} {
    set sums [dict create]
    dict for {pin corners} $pins {
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict for {corner time} $corners {
        dict lappend sums [$net getName] $corner $time
      }
    }
    set means [dict create]
    dict for {name list} $sums {
      set times [dict create]
      foreach {corner time} $list {
        dict lappend times $corner $time
      }
      dict set means $name [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
    }
    return $means
  }

  # the largest distance of a set of arrivals from the means, at any corner, in ns
  proc off {corners means} {
    set worst 0.0
    dict for {corner time} $corners {
      set worst [expr {max($worst, abs($time - [dict get $means $corner]) * 1e9)}]
    }
    return $worst
  }

  # the clock nets that lost a load to a move, for prune
  variable emptied {}

  # A buffer whose output net lost its last load to a move is removed with that net, and so on up
  # its chain, so that no clock buffer is left driving nothing. Returns the number removed.
  proc prune {block} {
    variable emptied
    set removed 0
    foreach name [lsort -unique $emptied] {
      set net [$block findNet $name]
      while {$net ne "NULL" && $net ne ""} {
        lassign [loads $net] count driver
        if {$count > 0 || [llength [$net getBTerms]] > 0 || $driver eq "" ||
            ![regexp {^sg13g2_buf_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set inst [$driver getInst]
        set up [[$inst findITerm A] getNet]
        puts "port skew: [$inst getName] drives nothing after the moves, removed with [$net getName]"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $up
      }
    }
    set emptied {}
    return $removed
  }

  # the net at the top of a net's chain of buffers: the clock port's net, or a clock gate's output.
  # A register may only move between branches of one root, or a gated register would lose its gate.
  variable roots
  array set roots {}
  proc root {net} {
    variable roots
    set start [$net getName]
    if {[info exists roots($start)]} {
      return $roots($start)
    }
    set seen {}
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || ![regexp {^sg13g2_buf_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set input [[$driver getInst] findITerm A]
      if {[$input getNet] eq "NULL" || [[$input getNet] getName] in $seen} {
        break
      }
      lappend seen [$net getName]
      set net [$input getNet]
    }
    set roots($start) [$net getName]
    return $roots($start)
  }

  # the loads of a net, and its driving pin
  proc loads {net} {
    set count 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr count
      }
    }
    return [list $count $driver]
  }

  # {corner seconds}: the clock's arrival at a pin of its tree, midway between early and late
  proc pin_arrival {iterm clock} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} {
      error "port_skew: no timer pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found $clock]} {
      error "port_skew: $clock does not arrive at [get_full_name $pin]"
    }
    return [dict get $found $clock]
  }

  # Each port register of the clock that arrives more than limit from the mean moves to the
  # nearest branch of its own root within reach (um) whose registers arrive within target of the
  # mean and which has room for a load under the fanout limit. A register with no such branch moves
  # with its whole leaf: the leaf buffer's input joins the input net of the nearest such branch's
  # buffer, within leaf_reach of it, when that net has room; the leaf's registers then arrive about
  # as that branch's do. Returns the number of clock pins and leaf buffers moved.
  proc repair {block clock limit target reach leaf_reach most} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
      error "port_skew: $clock has no propagated arrival"
    }
    set registers [port_registers $block]
    set dbu [$block getDbUnitsPerMicron]
    set arrivals [net_arrivals $pins]
    # the branches whose registers arrive near the mean: {net x y loads} of each
    set branches {}
    dict for {net corners} $arrivals {
      if {[off $corners $means] > $target} {
        continue
      }
      set db_net [$block findNet $net]
      lassign [loads $db_net] count driver
      if {$driver eq ""} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      lappend branches [list $db_net $x $y $count]
    }
    set late {}
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set inst_name [[$iterm getInst] getName]
      if {[dict exists $registers $inst_name] && [off $corners $means] > $limit} {
        lappend late [list $iterm [off $corners $means] $corners]
      }
    }
    puts "port skew $clock: [dict size $registers] port registers, [llength $late] over $limit ns, [llength $branches] branches within $target ns of the mean"
    set moved 0
    set leaves {}
    foreach entry $late {
      lassign $entry iterm skew
      set inst_name [[$iterm getInst] getName]
      set old [$iterm getNet]
      set own [root $old]
      lassign [$iterm getAvgXY] found px py
      set best -1
      set best_distance ""
      set index 0
      foreach branch $branches {
        lassign $branch db_net x y count
        set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
        if {$count < $most && $db_net ne $old && $distance <= $reach && ($best < 0 || $distance < $best_distance) &&
            [root $db_net] eq $own} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      if {$best < 0} {
        lappend leaves [list $iterm $skew [lindex $entry 2]]
        continue
      }
      set new [lindex $branches $best 0]
      $iterm disconnect
      $iterm connect $new
      lappend ::port_skew::emptied [$old getName]
      lset branches $best 3 [expr {[lindex $branches $best 3] + 1}]
      incr moved
      puts [format "port skew: %s %.3f ns from the mean, from %s to %s (%.0f um)" $inst_name $skew \
        [$old getName] [$new getName] $best_distance]
    }
    # the leaves of the registers left: each leaf buffer once
    set moved_leaves {}
    set left 0
    set chains {}
    foreach entry $leaves {
      lassign $entry iterm skew corners
      set inst_name [[$iterm getInst] getName]
      set net [$iterm getNet]
      lassign [loads $net] count leaf
      if {$leaf eq "" || ![regexp {^sg13g2_buf_[0-9]+$} [[[$leaf getInst] getMaster] getName]]} {
        puts [format "port skew: %s %.3f ns from the mean, no branch within %d um and no leaf buffer" $inst_name $skew $reach]
        incr left
        continue
      }
      set buffer [$leaf getInst]
      if {[$buffer getName] in $moved_leaves} {
        continue
      }
      set input [$buffer findITerm A]
      set own [root $net]
      lassign [$leaf getAvgXY] found lx ly
      set best ""
      set best_distance ""
      foreach branch $branches {
        lassign $branch db_net x y
        lassign [loads $db_net] branch_count driver
        set upstream [[$driver getInst] findITerm A]
        if {$upstream eq "NULL" || [$upstream getNet] eq "NULL" || [$upstream getNet] eq [$input getNet] ||
            $db_net eq $net || [root $db_net] ne $own} {
          continue
        }
        lassign [loads [$upstream getNet]] up_count up_driver
        set distance [expr {(abs($x - $lx) + abs($y - $ly)) / double($dbu)}]
        if {$up_count < $most && $distance <= $leaf_reach && ($best eq "" || $distance < $best_distance)} {
          set best [$upstream getNet]
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        lappend chains [list $iterm $skew $corners $buffer $input]
        continue
      }
      set old [$input getNet]
      lappend ::port_skew::emptied [$old getName]
      $input disconnect
      $input connect $best
      lappend moved_leaves [$buffer getName]
      puts [format "port skew: %s %.3f ns from the mean, its leaf %s (%d loads) from %s to %s (%.0f um)" $inst_name $skew \
        [$buffer getName] $count [$old getName] [$best getName] $best_distance]
    }
    # A leaf with no such branch nearby hangs behind a chain of buffers (the clock stage's far
    # repeaters). Its input moves up that chain by one, two or three buffers, to the first net with
    # room whose predicted arrival at the leaf's registers (their arrival less the skipped buffers'
    # delay, from the arrivals at the two nets' loads) is within target of the mean; failing that,
    # to the one that comes nearest, if it is nearer than now.
    set skipped 0
    foreach entry $chains {
      lassign $entry iterm skew corners buffer input
      set inst_name [[$iterm getInst] getName]
      if {[$buffer getName] in $moved_leaves} {
        continue
      }
      set here [pin_arrival $input $clock]
      set net [$input getNet]
      set choice ""
      set choice_off $skew
      for {set depth 1} {$depth <= 3} {incr depth} {
        lassign [loads $net] count driver
        if {$driver eq "" || ![regexp {^sg13g2_buf_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set upstream [[$driver getInst] findITerm A]
        set net [$upstream getNet]
        if {$net eq "NULL"} {
          break
        }
        set there [pin_arrival $upstream $clock]
        set predicted [dict map {corner time} $corners {expr {$time - ([dict get $here $corner] - [dict get $there $corner])}}]
        set predicted_off [off $predicted $means]
        lassign [loads $net] up_count up_driver
        if {$up_count >= $most} {
          continue
        }
        if {$predicted_off < $choice_off} {
          set choice [list $net $depth $predicted_off]
          set choice_off $predicted_off
        }
        if {$predicted_off <= $target} {
          break
        }
      }
      if {$choice eq ""} {
        puts [format "port skew: %s %.3f ns from the mean, no branch within %d um, no leaf within %d um, no buffer to skip" \
          $inst_name $skew $reach $leaf_reach]
        incr left
        continue
      }
      lassign $choice new depth predicted_off
      set old [$input getNet]
      lappend ::port_skew::emptied [$old getName]
      $input disconnect
      $input connect $new
      lappend moved_leaves [$buffer getName]
      incr skipped
      puts [format "port skew: %s %.3f ns from the mean, its leaf %s from %s to %s, %d buffers skipped, predicted %.3f ns" \
        $inst_name $skew [$buffer getName] [$old getName] [$new getName] $depth $predicted_off]
    }
    puts "port skew $clock: [llength $late] port registers over $limit ns, $moved moved, [llength $moved_leaves] leaves moved ($skipped up their chain), $left left"
    return [expr {$moved + [llength $moved_leaves]}]
  }

  # the worst port register of the clock against the mean, and the count over 0.5 ns
  proc report {block clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set registers [port_registers $block]
    set worst 0.0
    set over 0
    set count 0
    dict for {pin corners} $pins {
      if {![dict exists $registers [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
        continue
      }
      set skew [off $corners $means]
      set worst [expr {max($worst, $skew)}]
      incr count
      if {$skew > 0.5} {
        incr over
      }
    }
    puts [format "port skew %s: %d port registers, worst %.3f ns from the mean, %d over 0.5 ns" $clock $count $worst $over]
    return $worst
  }
}
