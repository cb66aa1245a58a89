# The clock arrivals that release 1.2's moves change (specification, Release 1.2): at one corner a session
# (CORNER = slow, typ or fast), on a final database and its extraction, with the functional constraints,
# the arrival of each clock's active edge at every register clock pin, midway between early and late,
# as the sign-off's port budgets take it (the clock_arrival procedures that the constraints source),
# and the registers below each buffer of MOVES.
#
#   DB=... SPEF=... CORNER=... MOVES=eco/clock_spread_moves.tsv OUT=... openroad -no_init -exit flow/eco2_arrivals.tcl
#
# OUT.tsv: clock, register clock pin, arrival in ns, and a moved buffer above the register (the last in MOVES
# where several are; "-" for none).
# flow/eco2_arrivals.py compares two such tables.
source flow/kit.tcl
set corner $::env(CORNER)
set libraries {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $libraries $corner] cells sram
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach master $macro_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram.lib
}
read_db $::env(DB)
set block [ord::get_db_block]
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach sdc [constraint_files func] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# the moved buffers, and the register clock pins below each, through buffers and inverters
set moves [open $::env(MOVES)]
set below [dict create]
while {[gets $moves line] >= 0} {
  if {[string match #* $line] || [string match instance* $line] || $line eq ""} {
    continue
  }
  set name [lindex [split $line \t] 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco2_arrivals: no instance $name"
  }
  set queue [list $inst]
  set count 0
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set next [$load getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$next getMaster] getName]]} {
          lappend queue $next
        } else {
          dict set below "[$next getName]/[[$load getMTerm] getName]" $name
          incr count
        }
      }
    }
  }
  if {$count == 0} {
    error "eco2_arrivals: $name reaches no register"
  }
  puts "eco2_arrivals: $name drives $count clock pins"
}
close $moves

set table [open $::env(OUT).tsv w]
puts $table "clock\tpin\tarrival_ns\tmoved_buffer"
set found 0
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set sum 0.0
  set n 0
  dict for {pin corners} $pins {
    if {[dict size $corners] != 1} {
      error "eco2_arrivals: [get_full_name $pin] has [dict size $corners] corners"
    }
    set time [expr {[lindex $corners 1] * 1e9}]
    set name [get_full_name $pin]
    set buffer [expr {[dict exists $below $name] ? [dict get $below $name] : "-"}]
    puts $table [join [list $clock $name [format %.6f $time] $buffer] \t]
    set sum [expr {$sum + $time}]
    incr n
    incr found
  }
  puts [format "eco2_arrivals: %s at %s: %d register clock pins, mean arrival %.4f ns" $clock $corner $n [expr {$sum / $n}]]
}
close $table
if {$found == 0} {
  error "eco2_arrivals: no register clock pin"
}
