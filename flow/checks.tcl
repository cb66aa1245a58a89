source flow/kit.tcl
set out $::env(OUT_DIR)
set mode $::env(MODE)
set database $::env(DATABASE)
set failures 0

proc fail {message} {
  global failures
  puts "check failed: $message"
  incr failures
}

read_timing_views
read_db $database
set block [ord::get_db_block]

# constraints of the mode, read strictly, then every endpoint constrained
utl::teeStringBegin
read_constraints $mode
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set said [utl::teeStringEnd]
foreach line [split $said "\n"] {
  if {[regexp {WARNING STA-|ERROR STA-|unconstrained|[Ww]arning:} $line]} {
    fail "$mode constraints: $line"
  }
}

# macros fixed, on the grid, inside the core and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "[$inst getName] is not fixed"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "[$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "check macros: [llength $macros] placed"

# every cell legal
if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
}

# every supply pin on its net, each net one connected grid
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose} {
  fail "$loose supply pins left unconnected by global_connect"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid $net: $message"
  }
}

puts "check $mode: $failures failures"
if {$failures} {
  exit 1
}
