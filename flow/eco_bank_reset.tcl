# Release 1.0 holds the bank bits whose reset value is 1 inverted, in flops that reset to 0 with the
# inversion folded into the logic at D and Q. Without a reset nothing fixes that polarity, and the
# register comparison against the RTL pairs each flop with its register as it stands, so each such flop
# gets an inverter at D and one at Q and holds its bit true. The scan chain keeps reading Q directly.
source flow/kit.tcl
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

source flow/parasitics.tcl

set ::clock_tree_built 1
read_db $::env(START_DB)
set block [ord::get_db_block]
read_eco_views
read_constraints func
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

global_route -start_incremental

# the bank's flops, found by the names of the bank's fields
set fields {pixel_shift previous_valid eigen_threshold slot_base iter_max epsilon outlier_threshold w_minimum homography}
set pattern "^u_registers\\.bank_([join $fields |])(\\\\\\\[|\\\$)"
set bank {}
foreach inst [$block getInsts] {
  if {[regexp $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend bank $inst
  }
}
set bank [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $bank]
set bank_bits 438
if {[llength $bank] != $bank_bits} {
  error "eco_bank_reset: [llength $bank] bank flops found, against $bank_bits"
}

# reset pins off their nets
set touched [dict create]
foreach inst $bank {
  set pin [$inst findITerm RESET_B]
  set net [$pin getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    error "eco_bank_reset: [$inst getName] has no reset net"
  }
  $pin disconnect
  dict set touched [$net getName] $net
}
puts "bank flops: [llength $bank], reset nets left: [dict size $touched]"

# a buffer of the reset tree whose output net has lost every load goes, with that net; its input net is
# then looked at in turn
proc has_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

set removed {}
set free_sites {}
set queue [dict keys $touched]
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [has_load $net]} {
    continue
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1} {
    error "eco_bank_reset: [$net getName] has no load and [llength $drivers] drivers"
  }
  set inst [[lindex $drivers 0] getInst]
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master]} {
    error "eco_bank_reset: [$inst getName] ($master) drives only the bank's reset pins and is not a buffer"
  }
  set input [[$inst findITerm A] getNet]
  lappend removed [list [$inst getName] $master]
  lappend free_sites [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getWidth] ""]
  dict unset touched [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  dict set touched [$input getName] $input
  lappend queue [$input getName]
}
foreach item $removed {
  puts "removed: [lindex $item 0] ([lindex $item 1])"
}
puts "reset buffers removed: [llength $removed]"

# groups of at most eight flops: each group starts from the lowest, leftmost flop left and takes its
# nearest neighbours within 60 um
set center [dict create]
foreach inst $bank {
  set box [$inst getBBox]
  dict set center [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set reach [expr {60 * [$block getDbUnitsPerMicron]}]
set left [lsort -command {apply {{a b} {
  upvar center center
  lassign [dict get $center [$a getName]] ax ay
  lassign [dict get $center [$b getName]] bx by
  expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax != $bx ? ($ax < $bx ? -1 : 1) : [string compare [$a getName] [$b getName]])}
}}} $bank]
set groups {}
while {[llength $left] > 0} {
  set seed [lindex $left 0]
  lassign [dict get $center [$seed getName]] sx sy
  set near {}
  foreach inst [lrange $left 1 end] {
    lassign [dict get $center [$inst getName]] x y
    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
    if {$distance <= $reach} {
      lappend near [list $distance [$inst getName] $inst]
    }
  }
  set group [list $seed]
  foreach item [lrange [lsort -integer -index 0 [lsort -index 1 $near]] 0 6] {
    lappend group [lindex $item 2]
  }
  lappend groups $group
  set left [lmap inst $left {expr {$inst in $group ? [continue] : $inst}}]
}
puts "tie groups: [llength $groups]"

# free sites: the removed buffers' places and the fillers; a cell takes the nearest site that is wide
# enough, from its left end, and what it leaves of the site stays free
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lappend free_sites [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getWidth] $inst]
  }
}
set fillers_replaced {}

proc place_near {block master name gx gy} {
  global free_sites fillers_replaced
  set width [$master getWidth]
  set best -1
  set best_distance 0
  set index 0
  foreach site $free_sites {
    lassign $site x y orient site_width
    if {$site_width >= $width} {
      set distance [expr {abs($x + $width / 2 - $gx) + abs($y - $gy)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best < 0} {
    error "eco_bank_reset: no free site left for $name"
  }
  lassign [lindex $free_sites $best] x y orient site_width filler
  if {$filler ne ""} {
    lappend fillers_replaced [$filler getName]
    odb::dbInst_destroy $filler
  }
  if {$site_width > $width} {
    lset free_sites $best [list [expr {$x + $width}] $y $orient [expr {$site_width - $width}] ""]
  } else {
    set free_sites [lreplace $free_sites $best $best]
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list $inst $best_distance]
}

set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set ties 0
foreach group $groups {
  set gx 0
  set gy 0
  foreach inst $group {
    lassign [dict get $center [$inst getName]] x y
    incr gx $x
    incr gy $y
  }
  set gx [expr {$gx / [llength $group]}]
  set gy [expr {$gy / [llength $group]}]
  lassign [place_near $block $tie_master eco_bank_tie_$ties $gx $gy] tie distance
  set tie_net [odb::dbNet_create $block eco_bank_tie_net_$ties]
  [$tie findITerm L_HI] connect $tie_net
  foreach inst $group {
    [$inst findITerm RESET_B] connect $tie_net
  }
  dict set touched [$tie_net getName] $tie_net
  lassign [$tie getLocation] x y
  puts [format "tie: eco_bank_tie_%d at (%.2f, %.2f) for %d flops, %.1f um from their centre" $ties \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $group] [expr {$distance / 1000.0}]]
  incr ties
}
puts "tie cells added: $ties"

# the bits held inverted: Yosys names a flop with a reset to 1 _PN1P_, mapped onto a flop with a reset to 0
set bank_ones 9
set inverted [lmap inst $bank {expr {[string match *_PN1P_ [$inst getName]] ? $inst : [continue]}}]
if {[llength $inverted] != $bank_ones} {
  error "eco_bank_reset: [llength $inverted] bank flops held inverted, against the $bank_ones one bits of the bank's reset values"
}
set inverter_master [[ord::get_db] findMaster sg13g2_inv_1]
set inverters 0
foreach inst $inverted {
  lassign [dict get $center [$inst getName]] gx gy
  set d_pin [$inst findITerm D]
  set q_pin [$inst findITerm Q]
  set d_net [$d_pin getNet]
  set q_net [$q_pin getNet]

  # D: the folded next state, inverted
  lassign [place_near $block $inverter_master eco_bank_inv_$inverters $gx $gy] d_inverter
  set d_true [odb::dbNet_create $block eco_bank_inv_net_$inverters]
  $d_pin disconnect
  [$d_inverter findITerm A] connect $d_net
  [$d_inverter findITerm Y] connect $d_true
  $d_pin connect $d_true
  incr inverters

  # Q: the true bit to the scan chain, its inverse to the logic
  lassign [place_near $block $inverter_master eco_bank_inv_$inverters $gx $gy] q_inverter
  set q_true [odb::dbNet_create $block eco_bank_inv_net_$inverters]
  $q_pin disconnect
  $q_pin connect $q_true
  set chain 0
  foreach iterm [$q_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      $iterm disconnect
      $iterm connect $q_true
      incr chain
    }
  }
  if {$chain != 1 || [llength [$q_net getBTerms]] > 0} {
    error "eco_bank_reset: [$inst getName] feeds $chain scan inputs and [llength [$q_net getBTerms]] ports, not the one scan input of a flop inside a chain"
  }
  [$q_inverter findITerm A] connect $q_true
  [$q_inverter findITerm Y] connect $q_net
  incr inverters
  foreach net [list $d_net $q_net $d_true $q_true] {
    dict set touched [$net getName] $net
  }
  puts "inverted: [$inst getName] now holds its bit true, between [$d_inverter getName] and [$q_inverter getName]"
}
puts "inverters added: $inverters, fillers replaced: [llength $fillers_replaced]"
global_connect
check_placement -verbose

# the changed nets lose their wires
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  puts "touched: $name"
}
puts "nets touched: [dict size $touched], wires destroyed: $destroyed"
set listing [open $out/$::env(ECO_TAG)_touched.txt w]
puts $listing [join [lsort [dict keys $touched]] "\n"]
close $listing
global_route -end_incremental -congestion_report_file $out/$::env(ECO_TAG)_congestion.rpt
write_db $out/$::env(ECO_TAG)_1_repair.odb
