#!/bin/sh
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/engine_core/synth
mkdir -p "$out"

ROOT=$root OUT_DIR=$out yosys -q -l "$out/yosys.log" -c "$here/synth.tcl"
grep -E "cells$|dfrbpq" "$out/area_stat.txt" "$out/delay_stat.txt"

NETLIST=$out/delay.v openroad -no_init -exit "$here/timing.tcl" > "$out/timing.txt" 2>&1
grep -E "^wns|^tns" "$out/timing.txt"
