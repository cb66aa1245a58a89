# Design review R22: the order in which presetn reaches the bank's copy enable. The enable is
# NAND(NOR(bank_request, bank_release), commit_copy) in the netlist. While a copy is pending behind a
# transfer, presetn clears all three flops, and the enable must not pulse: commit_copy must fall at
# the gate before the idle term (the NOR) can rise through either flop. The script times both from
# presetn through the flops' clear arcs, at one corner a session (CORNER = slow, typ or fast), with the
# functional constraints (their derates included) and the extraction in SPEF: the latest fall of
# commit_copy against the earliest rise of the idle term through each flop, with the pessimism of the
# reset tree that both paths share given back. It prints each margin and fails where one is not
# positive. LATE_COPY gives it a bad input (below).
source flow/kit.tcl
set corner $::env(CORNER)
set libraries {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $libraries $corner] cells sram
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach master $macro_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram.lib
}
read_db $::env(DB)
foreach sdc [constraint_files func] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
# the clear arcs carry the reset; the constraints take presetn out of hold timing, which would
# hide its earliest arrivals
set sta_preset_clear_arcs_enabled 1
unset_path_exceptions -hold -from [get_ports {rst_n presetn}]

# the gate: a load of commit_copy whose other input comes from a gate of bank_request and bank_release
proc driver_inputs {net} {
  set names {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $pin]
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      lappend names [get_full_name [get_nets -of_objects $input]]
    }
  }
  return [lsort $names]
}
set found {}
foreach load [get_pins -of_objects [get_nets u_registers.commit_copy] -filter "direction == input"] {
  set cell [get_cells -of_objects $load]
  foreach other [get_pins -of_objects $cell -filter "direction == input"] {
    if {$other eq $load} {
      continue
    }
    if {[driver_inputs [get_nets -of_objects $other]] eq {u_registers.bank_release u_registers.bank_request}} {
      lappend found [list $cell $load $other]
    }
  }
}
if {[llength $found] != 1} {
  error "reset_order: [llength $found] gates join commit_copy and the idle term, where one was expected"
}
lassign [lindex $found 0] cell copy_pin idle_pin
puts "gate [get_full_name $cell] ([get_property $cell ref_name]): copy at [get_full_name $copy_pin], idle term at [get_full_name $idle_pin]"
# LATE_COPY (a factor, 2 fails) derates the late delays of the commit_copy flop by that factor, as a bad input
# on which the check must fail
if {[info exists ::env(LATE_COPY)]} {
  set copy_flop [get_cells -of_objects [get_pins -of_objects [get_nets u_registers.commit_copy] -filter "direction == output"]]
  set_timing_derate -late -cell_delay $::env(LATE_COPY) $copy_flop
  puts "LATE_COPY: late cell delays of [get_full_name $copy_flop] derated by $::env(LATE_COPY)"
}

# a path from presetn as a list of pin and arrival, from its report with input pins
proc path_pins {args} {
  sta::redirect_string_begin
  report_checks -from [get_ports presetn] {*}$args -unconstrained -fields {input_pins} -format full -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s} $line -> increment time name]} {
      lappend pins $name $time
    }
  }
  if {[llength $pins] == 0} {
    error "reset_order: no path from presetn $args at the $::corner corner\n$text"
  }
  return $pins
}
proc time_at {pins name} {
  foreach {pin time} $pins {
    if {$pin eq $name} {
      return $time
    }
  }
  error "reset_order: $name is not on the path"
}

# For each flop of the idle term: the latest fall of commit_copy at the gate against the earliest rise
# of the idle term through that flop. Both paths share the reset tree from presetn to the last pin
# that they have in common, whose late and early arrivals differ only by the derates and corners of
# one and the same wire and cells; that difference is given back, as clock reconvergence pessimism
# is for clocks.
set copy_path [path_pins -fall_through $copy_pin -path_delay max]
set copy_fall [time_at $copy_path [get_full_name $copy_pin]]
set failures 0
foreach flop {u_registers.bank_request u_registers.bank_release} {
  set q [get_pins -of_objects [get_nets $flop] -filter "direction == output"]
  set idle_path [path_pins -through $q -rise_through $idle_pin -path_delay min]
  set idle_rise [time_at $idle_path [get_full_name $idle_pin]]
  set common ""
  foreach {pin time} $copy_path {other other_time} $idle_path {
    if {$pin ne $other} {
      break
    }
    set common $pin
    set credit [expr {$time - $other_time}]
  }
  if {$common eq ""} {
    error "reset_order: the paths through $flop and commit_copy share no pin"
  }
  set margin [expr {$idle_rise - $copy_fall + $credit}]
  puts [format "%s, through %s: commit_copy falls at the gate by %.4f ns, the idle term rises from %.4f ns; shared to %s (%.4f ns given back): margin %+.4f ns" \
    $corner $flop $copy_fall $idle_rise $common $credit $margin]
  if {$margin <= 0} {
    puts "FAIL: the copy enable can pulse while presetn clears $flop"
    incr failures
  }
}
if {$failures > 0} {
  exit 1
}
puts PASS
