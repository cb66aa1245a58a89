# The paths through the nets that the ECO changed, from the extraction after its route, at each
# corner: the worst setup and recovery path at the slow corner, hold and removal at the fast one, both
# at the typical one. The stage fails if one misses, since no repair is written for this region.
source flow/kit.tcl
source flow/parasitics.tcl
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
read_db $out/${eco_tag}_eco.odb
read_eco_views
foreach {corner scale} $spread {
  read_spef -corner $corner $out/${eco_tag}_after_$corner.spef
}
read_constraints func
set_propagated_clock [all_clocks]

set channel [open $out/${eco_tag}_touched.txt]
set names [split [string trim [read $channel]] "\n"]
close $channel
set nets {}
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net ne ""} {
    lappend nets $net
  } elseif {[[ord::get_db_block] findNet $name] ne "NULL" || ![string match net* $name]} {
    error "eco_bank_check: net $name of the touched list is not in the timing graph"
  }
}
puts "touched nets: [llength $names], timed: [llength $nets]"

set margin [expr {[info exists ::env(CHECK_MARGIN)] ? $::env(CHECK_MARGIN) : 0.0}]
set misses 0
foreach {corner delay} {slow max typ max typ min fast min} {
  sta::redirect_string_begin
  report_checks -through $nets -path_delay $delay -corner $corner -format end -digits 3
  set text [sta::redirect_string_end]
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {^\S+\s+(?:\(\S+\)\s+)?-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "eco_bank_check: no $delay path through the touched nets at the $corner corner"
  }
  set verdict [expr {$worst < $margin ? "MISS" : "met"}]
  if {$verdict eq "MISS"} {
    incr misses
  }
  puts [format "region %-4s %s worst slack %+.3f ns against %+.3f ns: %s" $corner $delay $worst $margin $verdict]
  report_checks -through $nets -path_delay $delay -corner $corner -format full_clock_expanded -digits 3 > $out/${eco_tag}_region_${corner}_$delay.rpt
}
if {$misses > 0} {
  error "eco_bank_check: $misses of 4 corner checks of the touched region miss"
}
