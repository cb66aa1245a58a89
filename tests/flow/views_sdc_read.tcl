# The SDC view of a mode, read as an integrator reads it: plain OpenSTA (sta, not openroad), no file of the sign-off
# installation, no flat netlist. The block is the slow Liberty view, the only instance of a small top whose ports
# carry the block's signal pins, with the cells' Liberty for the SDC's drivers. Fails unless the view reads without
# an error, sources nothing, defines no procedure, and gives every input and output port a -max and a -min delay
# against a clock. Ports that no delay can reach stand aside, each named: clock sources, ports held by
# set_case_analysis, and inputs that the view bounds only by a set_max_delay without a clock (asynchronous resets).
# A warning fails too, except those for pins inside the block, which only its exceptions name.
set out $::env(OUT_DIR)
set mode $::env(VIEW_MODE)
set sdc $out/ofe_$mode.sdc
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

if {![file exists $sdc]} {
  error "no SDC view $sdc"
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $out/ofe_slow.lib

# the abstract's supply pins, which the Liberty view lists as inputs
set channel [open $out/ofe.lef]
set supplies {}
set pin ""
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
  } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
    lappend supplies $pin
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  }
}
close $channel
if {![llength $supplies]} {
  error "$out/ofe.lef has no supply pin"
}

# a top with the block as its only instance, each signal port passed through
set cell [get_lib_cells ofe_slow/ofe]
set buses {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set direction [sta::liberty_port_direction $port]
  if {$direction ni {input output} || [get_name $port] in $supplies} {
    continue
  }
  if {[$port is_bus]} {
    set bits {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [get_name [$members next]] -> bit
      lappend bits $bit
    }
    $members finish
    dict set buses [get_name $port] [list $direction [tcl::mathfunc::max {*}$bits] [tcl::mathfunc::min {*}$bits]]
  } else {
    dict set buses [get_name $port] [list $direction -1 -1]
  }
}
$ports finish
set verilog [open $out/views_sdc_top.v w]
puts $verilog "module views_top ([join [dict keys $buses] {, }]);"
dict for {name shape} $buses {
  lassign $shape direction high low
  puts $verilog "  $direction [expr {$high >= 0 ? "\[$high:$low\] " : ""}]$name;"
}
puts $verilog "  ofe u_ofe ([join [lmap name [dict keys $buses] {string cat . $name ( $name )}] {, }]);"
puts $verilog "endmodule"
close $verilog
read_verilog $out/views_sdc_top.v
link_design views_top

# what a plain reader may not need: the view sources no file and defines no procedure
rename source ::views_real_source
proc source {args} {
  error "the view sources [lindex $args end]"
}
set procedures [lsort [info procs *]]
sta::redirect_string_begin
set code [catch {read_sdc $sdc} message]
set said [sta::redirect_string_end]
rename source {}
rename ::views_real_source source
if {$code} {
  fail "$sdc: $message"
}
# The only warnings allowed are for the block's own pins, which exceptions inside the block name and which a reader
# without the netlist cannot find: the timer drops each such command, at most one for each command with get_pins.
set channel [open $sdc]
set internal [llength [regexp -all -inline -line {^[^#].*\[get_pins } [read $channel]]]
close $channel
set missing_pins 0
set dropped 0
foreach line [split [string trim $said] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {$internal && [regexp {pin '[^']*' not found\.$} $line]} {
    incr missing_pins
  } elseif {$internal && [regexp {no valid objects specified for} $line]} {
    incr dropped
  } else {
    fail "$sdc: $line"
  }
}
if {$dropped > $internal} {
  fail "$sdc: $dropped commands dropped, and only $internal name the block's own pins"
}
if {$internal} {
  puts "mode $mode: $internal commands on the block's own pins ($missing_pins pins), which this reader has no netlist for; $dropped dropped"
}
set added {}
foreach name [lsort [info procs *]] {
  if {$name ni $procedures} {
    lappend added $name
  }
}
if {[llength $added]} {
  fail "$sdc defines the procedures $added"
}

# the constraints as the timer holds them, read back in a safe interpreter that keeps only what is checked here
set held $out/views_sdc_read_$mode.sdc
write_sdc -no_timestamp $held
set reader [interp create -safe]
foreach kind {ports pins clocks cells nets lib_cells lib_pins} {
  $reader eval [list proc get_$kind {args} "return \[list $kind \[lindex \$args end\]\]"]
}
$reader eval {proc current_design {args} {}}
set ::calls {}
proc record {args} {
  lappend ::calls $args
}
$reader alias unknown record
$reader invokehidden source $held
interp delete $reader

# {kind name} of each object in a command's argument, which write_sdc gives as one get_ or a list of them
proc objects {value} {
  if {[lindex $value 0] in {ports pins clocks cells nets lib_cells lib_pins}} {
    return [list $value]
  }
  return $value
}
proc names {value wanted} {
  set names {}
  foreach object [objects $value] {
    lassign $object kind name
    if {$kind eq $wanted} {
      lappend names $name
    }
  }
  return $names
}

set delayed {}
set cased {}
set bounded {}
set clocked {}
foreach call $::calls {
  set command [lindex $call 0]
  set names [names [lindex $call end] ports]
  if {$command in {set_input_delay set_output_delay}} {
    set sides [lsearch -all -inline -regexp $call {^-(max|min)$}]
    if {![llength $sides]} {
      set sides {-max -min}
    }
    if {[lsearch -exact $call -clock] < 0} {
      continue
    }
    foreach name $names {
      foreach side $sides {
        dict set delayed $name $side 1
      }
    }
  } elseif {$command eq "set_case_analysis"} {
    foreach name $names {
      dict set cased $name 1
    }
  } elseif {$command eq "set_max_delay"} {
    set at [lsearch -exact $call -from]
    if {$at >= 0} {
      foreach name [names [lindex $call $at+1] ports] {
        dict set bounded $name 1
      }
    }
  }
}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    dict set clocked [get_full_name $pin] 1
  }
}

set count 0
set aside {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {[dict exists $delayed $name]} {
    incr count
    foreach side {-max -min} {
      if {![dict exists $delayed $name $side]} {
        fail "$direction $name has no $side delay"
      }
    }
  } elseif {[dict exists $clocked $name]} {
    dict lappend aside clock $name
  } elseif {[dict exists $cased $name]} {
    dict lappend aside {case analysis} $name
  } elseif {$direction eq "input" && [dict exists $bounded $name]} {
    dict lappend aside {set_max_delay, no clock} $name
  } else {
    fail "$direction $name has no port delay"
  }
}
puts "mode $mode: $count ports with -max and -min delays"
dict for {reason names} $aside {
  puts "  without a delay ($reason): [lsort $names]"
}
if {$count == 0} {
  fail "$sdc delays no port"
}
if {$failures} {
  puts "views_sdc_read $mode: $failures failures"
  exit 1
}
puts "views_sdc_read $mode: pass"
