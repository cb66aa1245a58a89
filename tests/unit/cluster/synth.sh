#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/cluster/synth
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
cd "$root"
mkdir -p "$build"

yosys -q -l "$build/synth.log" -p "
  read_liberty -lib $liberty
  read_slang rtl/ofe_pkg.sv rtl/ofe_clock_gate.sv rtl/ofe_cluster_table.sv rtl/ofe_cluster_labels.sv rtl/ofe_cluster.sv --top ofe_cluster
  synth -top ofe_cluster -flatten
  dfflibmap -liberty $liberty
  abc -D 8510 -liberty $liberty
  opt_clean
  tee -o $build/cells.txt stat -liberty $liberty
  write_verilog -noattr $build/ofe_cluster.v
"

openroad -threads 2 -exit tests/unit/cluster/place.tcl > "$build/place.log" 2>&1
grep -E "cells$|Chip area" "$build/cells.txt"
grep -E -A 1 "^(before|after) repair" "$build/place.log"
grep "Design area" "$build/place.log"
