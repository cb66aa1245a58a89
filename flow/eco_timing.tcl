# The timing of a routed database from its extraction, read as the repair passes read it (the
# extraction before the constraints, so that the port budgets' reference pins are the sign-off's),
# in mode func at the three corners: the stage report of flow/parasitics.tcl, with its paths, and each
# SRAM's clock lead (flow/sram_clock.tcl).
#
#   TIMING_DB=... TIMING_SPEF=STEM OUT_DIR=... ECO_IN=... ECO_TAG=... openroad -no_init -exit flow/eco_timing.tcl
#
# STEM_slow.spef, STEM_typ.spef and STEM_fast.spef are the extraction at each corner.
source flow/kit.tcl
source flow/sram_clock.tcl
source flow/parasitics.tcl
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
read_db $::env(TIMING_DB)
read_eco_views
foreach {corner scale} $spread {
  read_spef -corner $corner $::env(TIMING_SPEF)_$corner.spef
}
read_constraints func
set_propagated_clock [all_clocks]
report_stage read
# the worst slacks again to 0.01 ps, to compare releases within the 1 ps of the specification (Release 1.2)
report_worst_slack -max -digits 5
report_worst_slack -min -digits 5
# the worst hold endpoints at each corner, over every path group
foreach corner {slow typ fast} {
  puts "== hold at $corner"
  report_checks -path_delay min -corner $corner -group_path_count 5 -sort_by_slack -format end -digits 3
}
report_checks -path_delay min -group_path_count 3 -sort_by_slack -format full_clock_expanded -digits 3 > $out/${eco_tag}_read_hold_all.rpt
# each SRAM's clock lead over the registers of its wrapper, as the route stage reports it
sram_clock::report
