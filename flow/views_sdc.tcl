set out $::env(OUT_DIR)
set mode $::env(VIEW_MODE)

# The SDC view of a mode holds the mode's constraints in plain SDC: no sourced file, no procedure, no reference pin.
# The sign-off's files set the port budgets with at_mean_arrival, against a register clock pin of the flat
# netlist, so the timer adds that pin's clock arrival to each budget. Here each mode is loaded as the sign-off loads
# it, once at the slow corner and once at the fast one, the arrival at each reference pin and at the clock's pin is
# read, and the delays are written out as numbers with the latency between the two: the -max delays with the slow
# corner's late latency and the -min delays with the fast corner's early one, which is what the sign-off adds at
# those corners once the clock is at the block's pin. Every other command is written as the files hold it, port
# collections that only OpenSTA reads (all_inputs -no_clocks) as port names, and commands that only Tcl reads (a
# loop) as the SDC commands that they run, their objects by name.

# the mode's files as the sign-off configuration lists them, in its order
set channel [open signoff/ofe.toml]
set name ""
set files {}
set list ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*\[} $line] && $list eq ""} {
    set name ""
  }
  if {[regexp {^\s*\[\[mode\]\]\s*$} $line]} {
    set name "?"
  } elseif {$name ne "" && [regexp {^\s*name\s*=\s*"([^"]*)"} $line -> found]} {
    set name $found
  } elseif {$name eq $mode && ($list ne "" || [regexp {^\s*sdc\s*=} $line])} {
    append list $line
    if {[string first "\]" $line] >= 0} {
      set files [regexp -all -inline {"[^"]*"} $list]
      set files [lmap file $files {string trim $file \"}]
      set list ""
    }
  }
}
close $channel
if {![llength $files]} {
  error "signoff/ofe.toml lists no sdc for mode $mode"
}

# each file's commands in order, a comment or blank line counting as one: {file line text}
proc commands {files} {
  set found {}
  foreach file $files {
    set channel [open $file]
    set command ""
    set number 0
    set first 1
    while {[gets $channel line] >= 0} {
      incr number
      if {$command eq ""} {
        set first $number
      }
      append command $line \n
      if {[info complete $command]} {
        lappend found [list $file $first $command]
        set command ""
      }
    }
    close $channel
    if {$command ne ""} {
      error "$file ends inside a command"
    }
  }
  return $found
}

proc kind {command} {
  set text [string trim $command]
  if {$text eq "" || [string index $text 0] eq "#"} {
    return comment
  }
  return [lindex [regexp -inline {^\S+} $text] 0]
}

# a command that only Tcl reads (a loop, or variables outside the port delays), which the view holds as the SDC
# commands that it runs
proc tcl_only {command} {
  set kind [kind $command]
  if {$kind in {comment source set set_input_delay set_output_delay}} {
    return 0
  }
  return [expr {$kind in {foreach for while if} || [string first "\$" $command] >= 0}]
}

set sides {slow max fast min}
set corners {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}

# a corner as the sign-off loads it: the corner's Liberty, the database and its parasitics
proc load_corner {corner} {
  global corners out platform kit macro_masters
  source flow/kit.tcl
  set_thread_count $::env(THREADS)
  lassign [dict get $corners $corner] cells sram
  suppress_message STA 1212
  read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
  foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram.lib
  }
  read_db $out/6_final.odb
  read_spef $out/ofe_$corner.spef
}

proc propagate {corner} {
  global out
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  read_spef $out/ofe_$corner.spef
  # a search before the first property, which the timer cannot read from an unbuilt graph
  sta::worst_slack_cmd max
}

if {[info exists ::env(VIEW_LATENCY_CORNER)]} {
  # The delays count from the clock at the block's clock pin, which the Liberty views take at the slew of the
  # sign-off's driver, without the driver: the mode again without drivers, loads and port delays, the clock pins at
  # those slews, and the latency to each reference pin on the corner's side.
  set corner $::env(VIEW_LATENCY_CORNER)
  set side [dict get $sides $corner]
  load_corner $corner
  set channel [open $::env(VIEW_LATENCY_PINS)]
  lassign [read $channel] slews pins
  close $channel
  foreach entry [commands $files] {
    lassign $entry file line command
    if {[kind $command] in {comment set_driving_cell set_load set_input_delay set_output_delay}} {
      continue
    }
    if {[catch {uplevel #0 $command} message]} {
      error "$file:$line: $message"
    }
  }
  dict for {clock slew} $slews {
    lassign $slew rise fall
    set source [get_ports [get_full_name [lindex [[get_clocks $clock] sources] 0]]]
    set_input_transition -rise $rise $source
    set_input_transition -fall $fall $source
  }
  propagate $corner
  set latencies {}
  foreach pin $pins {
    set found [sta::find_pin $pin]
    if {$found eq "NULL" || $found eq ""} {
      error "no pin $pin"
    }
    set latency [get_property $found arrival_${side}_rise]
    if {![string is double -strict $latency] || $latency <= 0} {
      error "$pin: no $side arrival ('$latency') with the clock at its pin"
    }
    dict set latencies $pin $latency
    puts "$corner: $pin at $latency ns ($side) from the clock pin"
  }
  set channel [open $::env(VIEW_LATENCY_PINS).out w]
  puts $channel $latencies
  close $channel
  exit
}

if {[info exists ::env(VIEW_ARRIVAL_CORNER)]} {
  # one corner's session, as the sign-off times it: the constraints with the clock tree built, clocks propagated,
  # and the parasitics read again so that the ports' loads reach the nets. Writes {file line kind clock pin ns ports
  # flags value} for each port delay, {file line text ports} for each all_inputs or all_outputs, {file line calls}
  # for each command that only Tcl reads, and each clock pin's slews.
  set corner $::env(VIEW_ARRIVAL_CORNER)
  load_corner $corner
  set ::clock_tree_built 1

  # the signal ports of a collection, or of names that the commands give as they are
  proc port_names {objects} {
    set names {}
    foreach object $objects {
      if {[catch {get_full_name $object} name]} {
        set found [get_ports $object]
      } else {
        set found [list $object]
      }
      foreach port $found {
        if {[get_property $port direction] in {input output bidirect tristate}} {
          lappend names [get_full_name $port]
        }
      }
    }
    return $names
  }

  # While a Tcl-only command runs, each SDC command that it runs is recorded with its objects by name.
  namespace eval ::views {
    variable depth 0
    variable calls {}
    namespace eval real {}
  }
  proc ::views::word {value} {
    if {[catch {llength $value}] || ![llength $value]} {
      return [list $value]
    }
    set types {}
    foreach item $value {
      if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} {
        return [list $value]
      }
      if {![dict exists {Pin get_pins Port get_ports Clock get_clocks Instance get_cells Net get_nets} $type]} {
        error "a $type object, which the SDC view does not write"
      }
      dict lappend types $type [expr {$type eq "Clock" ? [get_name $item] : [get_full_name $item]}]
    }
    set parts {}
    dict for {type names} $types {
      set get [dict get {Pin get_pins Port get_ports Clock get_clocks Instance get_cells Net get_nets} $type]
      lappend parts "\[$get [list $names]\]"
    }
    return [expr {[llength $parts] == 1 ? [lindex $parts 0] : "\[list [join $parts]\]"}]
  }
  proc ::views::called {name args} {
    variable depth
    variable calls
    if {$depth == 0} {
      if {$name in {set_input_delay set_output_delay} && [lsearch -exact $args -reference_pin] >= 0} {
        error "$name with a reference pin inside a loop or with variables: give it a command of its own"
      }
      lappend calls [join [concat [list $name] [lmap arg $args {::views::word $arg}]]]
    }
    incr depth
    try {
      # no {*} here: the timer reads each frame's command as a list to find the SDC's line
      return [uplevel 1 [linsert $args 0 ::views::real::$name]]
    } finally {
      incr depth -1
    }
  }
  proc ::views::run {command} {
    set names [lmap name [concat [info commands ::set_*] [info commands ::create_*] [info commands ::group_path]] {
      string range $name 2 end
    }]
    foreach name $names {
      rename ::$name ::views::real::$name
      interp alias {} ::$name {} ::views::called $name
    }
    set ::views::calls {}
    set code [catch {uplevel #0 $command} message]
    foreach name $names {
      rename ::$name {}
      rename ::views::real::$name ::$name
    }
    if {$code} {
      error $message
    }
    return $::views::calls
  }

  set delays {}
  set collections {}
  set generated {}
  foreach entry [commands $files] {
    lassign $entry file line command
    set kind [kind $command]
    if {$kind eq "comment"} {
      continue
    }
    if {[tcl_only $command]} {
      if {[catch {::views::run $command} calls]} {
        error "$file:$line: $calls"
      }
      lappend generated [list $file $line $calls]
      continue
    }
    foreach bracket [regexp -all -inline {\[all_(?:inputs|outputs)[^\]]*\]} $command] {
      lappend collections [list $file $line $bracket [port_names [uplevel #0 [list subst $bracket]]]]
    }
    if {$kind in {set_input_delay set_output_delay}} {
      set words [uplevel #0 "list [string range [string trimleft $command] [string length $kind] end]"]
      set clock ""
      set reference ""
      set flags {}
      set values {}
      for {set at 0} {$at < [llength $words]} {incr at} {
        set word [lindex $words $at]
        if {$word eq "-clock"} {
          set clock [get_name [get_clocks [lindex $words [incr at]]]]
        } elseif {$word eq "-reference_pin"} {
          set reference [lindex $words [incr at]]
        } elseif {$word in {-max -min -rise -fall -add_delay -network_latency_included -source_latency_included}} {
          lappend flags $word
        } elseif {[string index $word 0] eq "-" && ![string is double -strict $word]} {
          error "$file:$line: $word, which the SDC view does not write"
        } else {
          lappend values $word
        }
      }
      if {[llength $values] != 2 || ![string is double -strict [lindex $values 0]]} {
        error "$file:$line: expected a delay and the ports, found $values"
      }
      lassign $values value objects
      set ports [port_names $objects]
      if {$clock eq ""} {
        error "$file:$line: a port delay without a clock"
      }
      lappend delays [list $file $line $kind $clock $reference $ports $flags $value]
    }
    if {[catch {uplevel #0 $command} message]} {
      error "$file:$line: $message"
    }
  }
  propagate $corner

  # the arrival that the timer adds at this corner, the late one to a -max delay and the early one to a -min delay
  set side [dict get $sides $corner]
  set results {}
  foreach delay $delays {
    lassign $delay file line kind clock reference ports flags value
    set arrival ""
    set pin ""
    if {$reference ne ""} {
      set pin [get_full_name $reference]
      set reaching [lmap one [get_property $reference clocks] {get_name $one}]
      if {$reaching ne [list $clock]} {
        error "$file:$line: reference pin $pin is reached by {$reaching}, not by $clock alone"
      }
      set arrival [get_property $reference arrival_${side}_rise]
      if {![string is double -strict $arrival]} {
        error "$file:$line: no $side arrival at $pin"
      }
    }
    lappend results [list $file $line $kind $clock $pin $arrival $ports $flags $value]
    puts "$corner $file:$line $kind $clock [llength $ports] ports: $value ns, reference [expr {$pin eq "" ? "none" : "$pin at $arrival ns ($side)"}]"
  }
  set slews {}
  foreach clock [all_clocks] {
    set sources [$clock sources]
    if {[llength $sources] != 1 || ![[lindex $sources 0] is_top_level_port]} {
      error "clock [get_name $clock] has the sources [lmap one $sources {get_full_name $one}], not one port"
    }
    dict set slews [get_name $clock] [lmap edge {rise fall} {get_property [lindex $sources 0] slew_max_$edge}]
  }
  set channel [open $out/ofe_${mode}_$corner.arrivals w]
  puts $channel [list $results $collections $generated $slews]
  close $channel
  exit
}

# one session a corner, each in its own process
set found {}
set latencies {}
foreach corner [dict keys $sides] {
  set log $out/views_sdc_${mode}_$corner.log
  file delete $out/ofe_${mode}_$corner.arrivals
  if {[catch {exec env VIEW_ARRIVAL_CORNER=$corner openroad -no_init -exit [info script] >& $log} message]} {
    error "the $corner session failed ($message); see $log"
  }
  set channel [open $out/ofe_${mode}_$corner.arrivals]
  dict set found $corner [read $channel]
  close $channel
  file delete $out/ofe_${mode}_$corner.arrivals

  # the same reference pins with the clock at the block's pin
  lassign [dict get $found $corner] results collections generated slews
  set pins [lsort -unique [lmap result $results {expr {[lindex $result 4] eq "" ? [continue] : [lindex $result 4]}}]]
  set pass $out/ofe_${mode}_$corner.pins
  set channel [open $pass w]
  puts $channel [list $slews $pins]
  close $channel
  set log $out/views_sdc_${mode}_${corner}_latency.log
  if {[catch {exec env VIEW_LATENCY_CORNER=$corner VIEW_LATENCY_PINS=$pass openroad -no_init -exit [info script] >& $log} message]} {
    error "the $corner latency session failed ($message); see $log"
  }
  set channel [open $pass.out]
  dict set latencies $corner [read $channel]
  close $channel
  file delete $pass $pass.out
}

# the two sessions read the same commands
lassign [dict get $found slow] slow_delays slow_collections slow_expanded
lassign [dict get $found fast] fast_delays fast_collections fast_expanded
if {[llength $slow_delays] != [llength $fast_delays] || $slow_collections ne $fast_collections || $slow_expanded ne $fast_expanded} {
  error "the slow and fast sessions read different port delays, port collections or Tcl"
}
set generated {}
foreach entry $slow_expanded {
  lassign $entry file line calls
  dict set generated $file,$line $calls
}
set delays {}
set references {}
foreach slow $slow_delays fast $fast_delays {
  lassign $slow file line kind clock slow_pin slow_arrival ports flags value
  lassign $fast fast_file fast_line fast_kind fast_clock fast_pin fast_arrival fast_ports fast_flags fast_value
  if {[list $file $line $kind $clock $ports $flags $value] ne [list $fast_file $fast_line $fast_kind $fast_clock $fast_ports $fast_flags $fast_value]} {
    error "$file:$line: the slow and fast sessions read it differently"
  }
  set slow_latency [expr {$slow_pin eq "" ? "" : [dict get $latencies slow $slow_pin]}]
  set fast_latency [expr {$fast_pin eq "" ? "" : [dict get $latencies fast $fast_pin]}]
  dict set delays $file,$line [list $kind $clock $ports $flags $value $slow_latency $fast_latency]
  if {$slow_pin ne ""} {
    set reference [list $slow_pin $slow_arrival $slow_latency $fast_pin $fast_arrival $fast_latency]
    if {[dict exists $references $clock] && [dict get $references $clock] ne $reference} {
      error "$file:$line: $clock has another reference pin or arrival than in an earlier port delay"
    }
    dict set references $clock $reference
  }
}
set expanded {}
foreach collection $slow_collections {
  lassign $collection file line bracket names
  dict set expanded $file,$line $bracket $names
}

proc port_list {names} {
  return "\[get_ports [list $names]\]"
}

set text {}
lappend text "# mode $mode in plain SDC, from the files that the sign-off reads for it: [join $files {, }]"
lappend text "#"
lappend text "# The sign-off sets each port budget against the clock's arrival at one register clock pin, the register nearest"
lappend text "# the clock's mean arrival at the block's registers. Here the delays count from the clock at the block's clock pin,"
lappend text "# as the Liberty views' arcs do: at the slew of the sign-off's clock driver, without the driver's delay, with the"
lappend text "# clock tree inside the block propagated. Each holds that register's latency from the clock pin: an input's delay"
lappend text "# is its budget plus the latency, an output's its budget less the latency. Each -max delay holds the late latency"
lappend text "# at the slow corner ([lindex [dict get $corners slow] 0], maximum RC), each -min delay the early latency at the"
lappend text "# fast corner ([lindex [dict get $corners fast] 0], minimum RC), both with the sign-off's derates. The sign-off's own"
lappend text "# arrival, with its driver, is given beside it:"
dict for {clock reference} $references {
  lassign $reference slow_pin slow_arrival slow_latency fast_pin fast_arrival fast_latency
  lappend text "#   $clock, slow: [format %.4f $slow_latency] ns late at $slow_pin, [format %.4f $slow_arrival] ns with the driver"
  lappend text "#   $clock, fast: [format %.4f $fast_latency] ns early at $fast_pin, [format %.4f $fast_arrival] ns with the driver"
}
set written 0
foreach entry [commands $files] {
  lassign $entry file line command
  set kind [kind $command]
  if {$line == 1} {
    lappend text "" "# $file"
  }
  if {$kind eq "comment"} {
    lappend text [string trimright $command \n]
  } elseif {[dict exists $generated $file,$line]} {
    set calls [dict get $generated $file,$line]
    lappend text "# (the SDC commands that $file:$line runs, [llength $calls] of them, with their objects by name)"
    foreach call $calls {
      if {[regexp {^(source|proc|at_mean_arrival|mean_clock_arrival)\s|\s-reference_pin\s} $call word]} {
        error "$file:$line: '[string trim $word]' would stay in the SDC view"
      }
      lappend text $call
    }
  } elseif {$kind eq "source" || ($kind eq "set" && [regexp {^\s*set\s+\w+\s} $command])} {
    # Tcl of the sign-off's files: sdc.tcl and the variables that the commands below hold resolved
    continue
  } elseif {$kind in {set_input_delay set_output_delay}} {
    if {![dict exists $delays $file,$line]} {
      error "$file:$line: no arrivals for this port delay"
    }
    lassign [dict get $delays $file,$line] kind clock ports flags value slow_latency fast_latency
    set sign [expr {$kind eq "set_input_delay" ? 1 : -1}]
    set others [lsearch -all -inline -not -regexp $flags {^-(max|min)$}]
    set given [lsearch -all -inline -regexp $flags {^-(max|min)$}]
    if {![llength $given]} {
      set given {-max -min}
    }
    foreach side $given {
      set latency [expr {$side eq "-max" ? $slow_latency : $fast_latency}]
      set delay [expr {$latency eq "" ? $value : $value + $sign * $latency}]
      lappend text [join [list $kind [format %.4f $delay] -clock [list $clock] $side {*}$others [port_list $ports]]]
      incr written
    }
  } else {
    set command [string trimright $command \n]
    if {[dict exists $expanded $file,$line]} {
      dict for {bracket names} [dict get $expanded $file,$line] {
        set command [string map [list $bracket [port_list $names]] $command]
      }
    }
    if {[regexp {\$|-reference_pin|(?:^|[\s\[])(?:at_mean_arrival|mean_clock_arrival|proc|source|set)(?:\s|$)} $command word]} {
      error "$file:$line: '[string trim $word]' would stay in the SDC view: [string trim $command]"
    }
    lappend text $command
  }
}
if {!$written} {
  error "mode $mode sets no port delay"
}

set sdc [open $out/ofe_$mode.sdc w]
puts $sdc [join $text \n]
close $sdc
puts "$mode: $files, $written port delays, references: $references"
