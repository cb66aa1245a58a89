#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../../.." && pwd)
out=$root/build/engine/synth
mkdir -p "$out"

ROOT=$root OUT_DIR=$out yosys -c "$here/synth.tcl" > "$out/yosys.log" 2>&1 || { tail -20 "$out/yosys.log"; exit 1; }
grep -A 40 "=== design hierarchy ===" "$out/engine_stat.txt" | grep -E "^ +[0-9]+ " | grep -v "ofe_clock_gate"

OUT_DIR=$out openroad -no_init -exit "$here/timing.tcl" > "$out/timing.log" 2>&1 || { tail -20 "$out/timing.log"; exit 1; }
grep -A 8 "^Endpoint" "$out/timing.log" | head -n 8
grep -E "^wns" "$out/timing.log"
