# Release 1.2's ECO, its first stage (specification, Release 1.2): clock buffers at the virus hot spots
# of release 1.1 move to free runs of filler cells, on release 1.1's final database.
#
#   START_DB=... SPREAD_SPEF=... SPREAD_MOVES=... OUT_DIR=... ECO_IN=... ECO_TAG=8 openroad -no_init -exit flow/eco_clock_spread.tcl
#
# The clusters are found by the query of flow/clock_query.tcl (clock buffers whose clock buffers within
# 40 um draw at least CLUSTER_MW at the typical corner, SPREAD_SPEF being the start database's typical
# extraction) and printed. SPREAD_MOVES is the table of the moves that the trial of flow/spread_trial.sh
# kept (instance, x_um, y_um, orient); each must name a buffer of a cluster found here, and its place
# must be covered by filler cells alone, which it replaces. No buffer changes its master or its nets.
# The nets of the moved buffers lose their wires, an incremental global route gives them new guides
# and its congestion report, and the database is written for flow/eco_route.tcl.
source flow/kit.tcl
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)
source flow/parasitics.tcl

set ::clock_tree_built 1
read_db $::env(START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_eco_views
read_spef -corner typ $::env(SPREAD_SPEF)
read_constraints func
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# the query
set cluster_reach 40.0
set cluster_mw [expr {[info exists ::env(CLUSTER_MW)] ? $::env(CLUSTER_MW) : 0.15}]
set run_reach 60.0
set scene [sta::find_scene typ]
set query_out $out/${eco_tag}_clusters
file mkdir $query_out
set out_saved $out
set out $query_out
source flow/clock_query.tcl
set out $out_saved
set clustered [dict create]
foreach members $clusters {
  foreach name $members {
    dict set clustered [plain $name] 1
  }
}

# the moves
set moves [open $::env(SPREAD_MOVES)]
while {[gets $moves line] >= 0 && [string match #* $line]} {}
set header [split $line \t]
if {$header ne {instance x_um y_um orient}} {
  error "eco_clock_spread: $::env(SPREAD_MOVES): the header is not instance, x_um, y_um, orient"
}
set wanted {}
while {[gets $moves line] >= 0} {
  if {[string trim $line] eq "" || [string match #* $line]} {
    continue
  }
  lappend wanted [split $line \t]
}
close $moves
if {[llength $wanted] == 0} {
  error "eco_clock_spread: $::env(SPREAD_MOVES) names no move"
}

global_route -start_incremental

set touched [dict create]
set fillers 0
set listing [open $out/${eco_tag}_moves.tsv w]
puts $listing "instance\tmaster\tfrom_x_um\tfrom_y_um\tto_x_um\tto_y_um\tdistance_um\tfillers_replaced"
foreach move $wanted {
  lassign $move name x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_clock_spread: $name is not an instance"
  }
  if {![dict exists $clustered $name]} {
    error "eco_clock_spread: $name is in no cluster that the query found"
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x0 [expr {round($x * $dbu)}]
  set y0 [expr {round($y * $dbu)}]
  # the destination holds fillers alone
  set covered 0
  set replaced {}
  foreach other [$block getInsts] {
    set box [$other getBBox]
    if {[$box yMin] >= $y0 + $height || [$box yMax] <= $y0 || [$box xMin] >= $x0 + $width || [$box xMax] <= $x0} {
      continue
    }
    if {$other eq $inst} {
      error "eco_clock_spread: $name would overlap its own place"
    }
    if {![string match sg13g2_fill_* [[$other getMaster] getName]]} {
      error "eco_clock_spread: the place of $name at ($x, $y) holds [$other getName], not a filler"
    }
    incr covered [expr {min([$box xMax], $x0 + $width) - max([$box xMin], $x0)}]
    lappend replaced $other
  }
  if {$covered != $width} {
    error "eco_clock_spread: the place of $name at ($x, $y) is not covered by fillers ([expr {$covered / double($dbu)}] of [expr {$width / double($dbu)}] um)"
  }
  lassign [$inst getLocation] fx fy
  foreach filler $replaced {
    odb::dbInst_destroy $filler
    incr fillers
  }
  $inst setOrient $orient
  $inst setLocation $x0 $y0
  $inst setPlacementStatus PLACED
  set distance [expr {hypot($x0 - $fx, $y0 - $fy) / $dbu}]
  puts [format "moved: %s %s from (%.2f, %.2f) to (%.2f, %.2f), %.1f um, %d fillers replaced" $name \
    [[$inst getMaster] getName] [expr {$fx / double($dbu)}] [expr {$fy / double($dbu)}] $x $y $distance [llength $replaced]]
  puts $listing [join [list $name [[$inst getMaster] getName] [format %.2f [expr {$fx / double($dbu)}]] \
    [format %.2f [expr {$fy / double($dbu)}]] $x $y [format %.2f $distance] [llength $replaced]] \t]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
close $listing
global_connect
check_placement -verbose

set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  puts "touched: $name"
}
puts "buffers moved: [llength $wanted], fillers replaced: $fillers, nets touched: [dict size $touched], wires destroyed: $destroyed"
set listing [open $out/${eco_tag}_touched.txt w]
puts $listing [join [lsort [dict keys $touched]] "\n"]
close $listing
global_route -end_incremental -congestion_report_file $out/${eco_tag}_congestion.rpt
write_db $out/${eco_tag}_1_repair.odb
