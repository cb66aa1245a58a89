# Clusters of clock buffers on a routed database, and the free runs of filler cells around them: the
# query that the clock-buffer spreading of release 1.2 starts from (specification, Release 1.2). This
# script loads the database at the typical corner and sources the query, flow/clock_query.tcl.
#
#   CLUSTER_DB=... CLUSTER_SPEF=... CLUSTER_OUT=... openroad -no_init -exit flow/clock_clusters.tcl
#
# A clock buffer is a buffer or inverter that the clock ports reach through such cells. Its power is
# taken at the typical corner from its loads at the clock's frequency (the clock sets the activity of
# every net of the tree, so no workload changes it), with the parasitics of CLUSTER_SPEF (a typical
# extraction of the same database). A buffer belongs to a cluster when the clock buffers within
# CLUSTER_REACH um of it, itself included, draw at least CLUSTER_MW; a cluster is a connected set of
# such buffers, joined where two lie within CLUSTER_REACH um of each other.
#
# For each cluster's buffers it lists the free runs of the rows within RUN_REACH um of the buffer: runs
# of abutting filler cells at least as wide as the buffer. Written to CLUSTER_OUT:
#   clusters.tsv  cluster, instance, master, x_um, y_um, width_um, power_mw, near_mw (the clock buffers'
#                 power within CLUSTER_REACH um)
#   runs.tsv      cluster, instance, row y_um, run x0_um, x1_um, the run's orient, distance_um (centre to centre
#                 if the buffer sat at the run's west end)
source flow/kit.tcl
set out $::env(CLUSTER_OUT)
file mkdir $out
foreach {name default} {CLUSTER_REACH 40.0 CLUSTER_MW 0.25 RUN_REACH 60.0} {
  set [string tolower $name] [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

read_db $::env(CLUSTER_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
define_corners typ
read_liberty -corner typ $cell_libraries/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters {
  read_liberty -corner typ $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
if {$::env(CLUSTER_SPEF) ne ""} {
  read_spef $::env(CLUSTER_SPEF)
} else {
  puts "clock_clusters: no parasitics given, so the loads are the pins' alone"
}
read_constraints func
set_propagated_clock [all_clocks]

set scene [sta::cmd_scene]
source flow/clock_query.tcl
