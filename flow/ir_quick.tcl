# A quick static IR analysis of a database at a given power for each instance, for judging a change
# of the layout before it is made (the candidate moves of flow/eco_clock_spread.tcl). It is not the
# sign-off's analysis: OpenROAD's analyze_power_grid, fed at the block's own supply pins (the six taps
# of each rail), with the cut and sheet resistances of the database's technology LEF and no Liberty,
# so that each instance draws exactly the power that it is given.
#
#   QUICK_DB=... QUICK_POWER=... QUICK_OUT=... [QUICK_MOVES=...] openroad -no_init -exit flow/ir_quick.tcl
#
# QUICK_POWER is a table with the columns instance and total_w (the sign-off's power/instances.tsv);
# QUICK_MOVES a table of instance, x_um, y_um and orient (lines that start with # before it are skipped), each instance set there before the analysis
# (its nets are not rerouted: the analysis reads only the supply wires and each cell's place);
# QUICK_OUT receives VDD.voltage.csv and VSS.voltage.csv, which flow/ir_spots.py reads.
set out $::env(QUICK_OUT)
file mkdir $out
read_db $::env(QUICK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} { string map {\\ {}} $name }

# each instance's power
set table [open $::env(QUICK_POWER)]
set header [split [gets $table] \t]
set name_column [lsearch -exact $header instance]
set power_column [lsearch -exact $header total_w]
if {$name_column < 0 || $power_column < 0} {
  error "$::env(QUICK_POWER): no instance and total_w columns"
}
set power [dict create]
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  set watts [lindex $fields $power_column]
  if {![string is double -strict $watts]} {
    error "$::env(QUICK_POWER): the power of [lindex $fields $name_column] is not a number"
  }
  dict set power [plain [lindex $fields $name_column]] $watts
}
close $table

# the moves, each checked against the database
set moved 0
if {[info exists ::env(QUICK_MOVES)] && $::env(QUICK_MOVES) ne ""} {
  set moves [open $::env(QUICK_MOVES)]
  while {[gets $moves line] >= 0 && [string match #* $line]} {}
  set header [split $line \t]
  if {$header ne {instance x_um y_um orient}} {
    error "$::env(QUICK_MOVES): the header is not instance, x_um, y_um, orient"
  }
  while {[gets $moves line] >= 0} {
    lassign [split $line \t] name x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$::env(QUICK_MOVES): $name is not an instance"
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    incr moved
  }
  close $moves
}
puts "quick: $moved instances moved"

set given 0
set powered 0.0
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[dict exists $power $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $power $name]
    set powered [expr {$powered + [dict get $power $name]}]
    incr given
  }
}
if {$given == 0} {
  error "no instance of the database has a power in $::env(QUICK_POWER)"
}
puts [format "quick: %d instances given %.3f mW" $given [expr {$powered * 1e3}]]

set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv
}
