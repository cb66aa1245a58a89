#!/bin/sh
# builds the bench and runs the named tests, or all of them
set -e
cd "$(dirname "$0")/../.."

tests=${*:-"workload virus margin homography boundary errors slot_error resets registers bist commit_reset commit_order"}
build=${BUILD:-build/tb}
models=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p $build

# DEFINES=-DOFE_NO_BANK_LOAD builds the bench for an RTL without the bank's registered load enable, and
# -DOFE_SEND_FROM_COPY for one whose bank send starts with the copy instead of the load
defines=${DEFINES:-}

# PLUSARGS is added to every run's command line (PLUSARGS=+read_latency=60)
plusargs=${PLUSARGS:-}

# the checks on nets inside the design are built here only, since the sign-off builds the bench around
# netlists and mutants that lack those nets
inside="-DOFE_INSIDE tests/tb/ofe_tb_inside.sv"

verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY -Wno-SPECIFYIGN \
  -DFUNCTIONAL $defines --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  --top-module ofe_tb -Mdir $build/obj -o ofe_tb \
  $models/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $models/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $models/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $models/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $models/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  rtl/ofe_pkg.sv $(ls rtl/*.sv | grep -v 'rtl/ofe_pkg.sv') \
  tests/tb/ofe_tb_memory.sv $inside tests/tb/ofe_tb.sv > $build/build.log 2>&1 \
  || { grep '%Error' $build/build.log | head -20; exit 1; }

# the initial processes are compiled without optimization, since gcc spends over 25 minutes on the
# test process at -O1
for file in $(grep -l 'eval_initial__TOP__Vtiming__[0-9]*(Vofe_tb___024root\* vlSelf) {' $build/obj/Vofe_tb___024root__*.cpp); do
  class=$(basename $file .cpp)
  sed -i -e "/^  $class \\\\\$/d" -e "/^VM_CLASSES_SLOW += \\\\\$/a\\  $class \\\\" $build/obj/Vofe_tb_classes.mk
done
make -s -C $build/obj -f Vofe_tb.mk -j ${JOBS:-4} OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $build/build.log 2>&1 \
  || { grep -i 'error' $build/build.log | head -20; exit 1; }

# RUNS runs at a time, each stopped after an hour
started=0
for test in $tests; do
  timeout 3600 $build/obj/ofe_tb +verilator+seed+1 +test=$test +period_ns=8.51 $plusargs > $build/$test.log 2>&1 &
  started=$((started + 1))
  if [ $started -ge ${RUNS:-1} ]; then
    wait
    started=0
  fi
done
wait

status=0
total=0
for test in $tests; do
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $build/$test.log)
  total=$(awk "BEGIN { print $total + ${seconds:-0} }")
  verdict=$(grep -E '^BENCH (PASS|FAIL)' $build/$test.log | tail -1)
  printf '%-12s %6.1f s  %s\n' "$test" "${seconds:-0}" "${verdict:-no verdict}"
  grep '^FIGURE' $build/$test.log | sed 's/^/             /'
  case "$verdict" in
    "BENCH PASS") ;;
    *) status=1 ;;
  esac
done
printf '%-12s %6.1f s\n' "total" "$total"
exit $status
