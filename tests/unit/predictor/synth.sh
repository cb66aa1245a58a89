#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/predictor/synth
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
unused="-dont_use sg13g2_dfrbp_2 -dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1 -dont_use sg13g2_sighold"
cd "$root"
mkdir -p "$build"

# adders and abc as in the chip flow
printf 'set_driving_cell sg13g2_buf_4\nset_load 6.0\n' > "$build/abc.constr"
yosys -q -l "$build/synth.log" -p "
  read_liberty -lib $liberty
  read_slang rtl/ofe_predictor_divider.sv rtl/ofe_predictor.sv --top ofe_predictor
  synth -top ofe_predictor -flatten -noabc -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v
  dfflibmap -liberty $liberty $unused
  opt
  abc -liberty $liberty $unused -constr $build/abc.constr -D 8510 -script +strash;dch;map,-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c
  opt_clean -purge
  tee -o $build/cells.txt stat -liberty $liberty
  write_verilog -noattr $build/ofe_predictor.v
"

openroad -threads 2 -exit tests/unit/predictor/place.tcl > "$build/place.log" 2>&1
grep -E "cells$|Chip area" "$build/cells.txt"
grep -E -A 1 "^(before|after) repair" "$build/place.log"
grep "Design area" "$build/place.log"
