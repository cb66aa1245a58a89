#!/bin/sh
# builds the bench and runs the named tests, or all of them
set -e
cd "$(dirname "$0")/../.."

tests=${*:-"workload virus margin homography boundary errors slot_error resets registers bist"}
build=build/tb
models=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p $build

verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY -Wno-SPECIFYIGN \
  -DFUNCTIONAL --x-initial unique --x-assign unique -CFLAGS -O1 \
  --top-module ofe_tb -Mdir $build/obj -o ofe_tb \
  $models/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $models/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $models/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $models/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $models/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  rtl/ofe_pkg.sv $(ls rtl/*.sv | grep -v 'rtl/ofe_pkg.sv') \
  tests/tb/ofe_tb_memory.sv tests/tb/ofe_tb.sv > $build/build.log 2>&1 \
  || { grep '%Error' $build/build.log | head -20; exit 1; }

status=0
total=0
for test in $tests; do
  $build/obj/ofe_tb +verilator+seed+1 +test=$test +period_ns=8.51 > $build/$test.log 2>&1 || true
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
