# The query of flow/clock_clusters.tcl, sourced by it and by flow/eco_clock_spread.tcl once the database,
# the typical corner's Liberty and parasitics and the constraints are loaded. It takes block, dbu,
# out, scene (the typical corner's), cluster_reach, cluster_mw and run_reach, and leaves place (each
# clock buffer's instance, x, y, width and power), near, clusters (lists of buffer names) and runs;
# it writes clusters.tsv and runs.tsv to out.
proc plain {name} { string map {\\ {}} $name }
proc um {value} { expr {$value / double($::dbu)} }

# the clock buffers, from the clock ports through buffers and inverters
set buffers {}
set seen [dict create]
set nets {}
foreach port {clk pclk} {
  set term [$block findBTerm $port]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "clock_clusters: no $port port"
  }
  lappend nets [$term getNet]
}
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    lappend buffers $inst
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend nets [$other getNet]
      }
    }
  }
}
if {[llength $buffers] == 0} {
  error "clock_clusters: no clock buffer"
}

# each buffer's place and power
set place [dict create]
foreach inst $buffers {
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set cell [get_cells [plain [$inst getName]]]
  if {$cell eq ""} {
    error "clock_clusters: [$inst getName] is not a cell of the timing graph"
  }
  set watts [lindex [sta::instance_power $cell $scene] 3]
  dict set place [$inst getName] [list $inst $x $y [um [$box getDX]] $watts]
}

# the power of the clock buffers within reach of each one, and the buffers over the bound
set names [dict keys $place]
set near [dict create]
foreach name $names {
  lassign [dict get $place $name] - x y - -
  set sum 0.0
  foreach other $names {
    lassign [dict get $place $other] - ox oy - watts
    if {hypot($ox - $x, $oy - $y) <= $cluster_reach} {
      set sum [expr {$sum + $watts}]
    }
  }
  dict set near $name $sum
}
set hot [lsort [lmap name $names { expr {[dict get $near $name] * 1e3 >= $cluster_mw ? $name : [continue]} }]]

# clusters: connected sets of those buffers
set cluster_of [dict create]
set clusters {}
foreach name $hot {
  if {[dict exists $cluster_of $name]} {
    continue
  }
  set members [list $name]
  dict set cluster_of $name [llength $clusters]
  for {set i 0} {$i < [llength $members]} {incr i} {
    lassign [dict get $place [lindex $members $i]] - x y - -
    foreach other $hot {
      if {[dict exists $cluster_of $other]} {
        continue
      }
      lassign [dict get $place $other] - ox oy - -
      if {hypot($ox - $x, $oy - $y) <= $cluster_reach} {
        dict set cluster_of $other [llength $clusters]
        lappend members $other
      }
    }
  }
  lappend clusters $members
}
puts [format "clock_clusters: %d clock buffers, %.3f mW; %d within %.0f um of %.3f mW or more, in %d clusters" \
  [llength $names] [expr {1e3 * [tcl::mathop::+ 0.0 {*}[lmap name $names { lindex [dict get $place $name] 4 }]]}] \
  [llength $hot] $cluster_reach $cluster_mw [llength $clusters]]

# free runs: abutting fillers in each row
set rows [dict create]
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] [list [$row getOrient] {}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set y [$box yMin]
  if {![dict exists $rows $y]} {
    continue
  }
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    set entry [dict get $rows $y]
    lset entry 1 end+1 [list [$box xMin] [$box xMax]]
    dict set rows $y $entry
  }
}
set runs {}
dict for {y entry} $rows {
  lassign $entry orient fillers
  set start ""
  foreach filler [lsort -integer -index 0 $fillers] {
    lassign $filler x0 x1
    if {$start ne "" && $x0 == $end} {
      set end $x1
      continue
    }
    if {$start ne ""} {
      lappend runs [list $y $start $end $orient]
    }
    set start $x0
    set end $x1
  }
  if {$start ne ""} {
    lappend runs [list $y $start $end $orient]
  }
}

# the other pins of each cluster buffer's input and output nets, so that a move can be judged by the wire
# that it adds to or takes from the two nets (the buffer's own clock arrival and that of its sinks)
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [um $x] [um $y]
}
set net_table [open $out/nets.tsv w]
puts $net_table "instance\trole\tnet\tx_um\ty_um"
foreach members $clusters {
  foreach name $members {
    set inst [lindex [dict get $place $name] 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || !([$iterm isInputSignal] || [$iterm isOutputSignal])} {
        continue
      }
      set role [expr {[$iterm isOutputSignal] ? "out" : "in"}]
      set net [$iterm getNet]
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          puts $net_table [join [list [plain $name] $role [plain [$net getName]] {*}[lmap v [pin_xy $other] {format %.2f $v}]] \t]
        }
      }
      foreach term [$net getBTerms] {
        set box [$term getBBox]
        puts $net_table [join [list [plain $name] $role [plain [$net getName]] [format %.2f [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]] \
          [format %.2f [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]] \t]
      }
    }
  }
}
close $net_table

set table [open $out/clusters.tsv w]
puts $table "cluster\tinstance\tmaster\tx_um\ty_um\twidth_um\tpower_mw\tnear_mw"
set run_table [open $out/runs.tsv w]
puts $run_table "cluster\tinstance\trow_y_um\tx0_um\tx1_um\torient\tdistance_um"
set index 0
foreach members $clusters {
  set total 0.0
  foreach name $members {
    lassign [dict get $place $name] inst x y width watts
    set total [expr {$total + $watts}]
    puts $table [join [list $index [plain $name] [[$inst getMaster] getName] [format %.2f $x] [format %.2f $y] \
      [format %.2f $width] [format %.4f [expr {$watts * 1e3}]] [format %.4f [expr {[dict get $near $name] * 1e3}]]] \t]
    set found 0
    foreach run $runs {
      lassign $run ry rx0 rx1 orient
      if {[um [expr {$rx1 - $rx0}]] < $width - 1e-6} {
        continue
      }
      set cx [expr {[um $rx0] + $width / 2.0}]
      set cy [expr {[um $ry] + 1.89}]
      set distance [expr {hypot($cx - $x, $cy - $y)}]
      if {$distance <= $run_reach} {
        puts $run_table [join [list $index [plain $name] [format %.2f [um $ry]] [format %.2f [um $rx0]] [format %.2f [um $rx1]] \
          $orient [format %.2f $distance]] \t]
        incr found
      }
    }
    puts [format "  cluster %d: %s %s at (%.1f, %.1f), %.4f mW, %.4f mW within reach, %d free runs" $index [plain $name] \
      [[$inst getMaster] getName] $x $y [expr {$watts * 1e3}] [expr {[dict get $near $name] * 1e3}] $found]
  }
  puts [format "cluster %d: %d buffers, %.4f mW" $index [llength $members] [expr {$total * 1e3}]]
  incr index
}
close $table
close $run_table
