# Buffers named in BUFFERS are removed from the routed database ECO_IN and their nets lose their wires for
# flow/eco_route.tcl. Repair can leave a chain of single-load buffers on a setup path, which only adds delay.
source flow/kit.tcl
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

read_db $out/$::env(ECO_IN).odb
set block [ord::get_db_block]
read_timing_views
read_constraints func
set_propagated_clock [all_clocks]

set names $::env(BUFFERS)
if {![llength $names]} {
  error "BUFFERS names no buffer"
}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    error "$name is a [[$inst getMaster] getName], not a buffer"
  }
}

# the pins of each net, to find those that the removal joins
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set pins [dict create]
foreach net [$block getNets] {
  dict set pins [$net getName] [net_pins $net]
}

global_route -start_incremental
remove_buffers {*}$names
foreach name $names {
  if {[$block findInst $name] ne "NULL"} {
    error "$name was not removed"
  }
}
puts "removed [llength $names] buffers"

set destroyed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
    puts "rerouted: $name"
  }
}
puts "wires destroyed: $destroyed"
if {$destroyed == 0} {
  error "no net lost its wire"
}
global_route -end_incremental
global_connect
write_db $out/$::env(ECO_TAG)_1_repair.odb
