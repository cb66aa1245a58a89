#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/engine
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# modules not given here are found in rtl/ by their file names
compile() {
  name=$1
  shift
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    +define+FUNCTIONAL --top-module engine_tb -Mdir "$build/$name" -o engine_tb -y "$root/rtl" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$root/rtl/ofe_pkg.sv" \
    "$here/engine_test_pkg.sv" "$@" "$here/engine_tb.sv" > "$build/$name.log" 2>&1
}

failed=0
run() {
  name=$1
  shift
  log=$build/$name.log
  if "$@" > "$log" 2>&1 && grep -q "^engine: [0-9]* passed, 0 failed$" "$log"; then
    echo "pass  $name: $(grep "^engine:" "$log")"
  else
    echo "FAIL  $name (see $log)"
    grep "FAIL" "$log" | head -n 5
    failed=1
  fi
  grep -E "^(test|requests|cycles)" "$log" | sed 's/^/      /'
}

compile model "$here/model/ofe_engine_core.sv" || { tail -30 "$build/model.log"; exit 1; }
run model_random_1 "$build/model/engine_tb" +test=random +seed=1
run model_random_2 "$build/model/engine_tb" +test=random +seed=2
run model_throughput "$build/model/engine_tb" +test=throughput +seed=3

# the bench must see one cycle of fill writes taken away
"$build/model/engine_tb" +test=random +seed=4 +drop_fill=20000 > "$build/drop_fill.log" 2>&1 || true
if grep -q "FAIL.*fills" "$build/drop_fill.log" && grep -q "^engine: [0-9]* passed, [1-9][0-9]* failed$" "$build/drop_fill.log"; then
  echo "pass  drop_fill: a missing fill write is reported"
else
  echo "FAIL  drop_fill: a missing fill write was not reported"
  failed=1
fi

if [ -f "$root/rtl/ofe_engine_core.sv" ]; then
  if compile core; then
    run core_random "$build/core/engine_tb" +test=random +seed=5
    run core_throughput "$build/core/engine_tb" +test=throughput +seed=6
  else
    echo "FAIL  core: rtl/ofe_engine_core.sv does not build with the engine (see $build/core.log)"
    tail -5 "$build/core.log"
    failed=1
  fi
fi

exit $failed
