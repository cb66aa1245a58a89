#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/cluster
build=$root/build/cluster
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
cd "$root"

sources="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v rtl/ofe_pkg.sv rtl/ofe_clock_gate.sv rtl/ofe_cluster_labels.sv rtl/ofe_cluster_table.sv rtl/ofe_cluster.sv $here/ofe_cluster_tb.sv"

mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module ofe_cluster_tb -Mdir "$build/obj" -o ofe_cluster_tb $sources \
  > "$build/verilator.log" 2>&1 || { tail -30 "$build/verilator.log"; exit 1; }
iverilog -g2012 -s ofe_cluster_tb -o "$build/ofe_cluster_tb.vvp" $sources > "$build/iverilog.log" 2>&1 || { grep -v sorry "$build/iverilog.log" | tail -30; exit 1; }

failed=0
run() {
  name=$1
  shift
  for simulator in verilator icarus; do
    log=$build/$name.$simulator.log
    if [ $simulator = verilator ]; then
      "$build/obj/ofe_cluster_tb" "$@" > "$log" 2>&1 || true
    else
      vvp -n "$build/ofe_cluster_tb.vvp" "$@" > "$log" 2>&1 || true
    fi
    if grep -qx "TEST PASS" "$log" && ! grep -q "FAIL" "$log"; then
      echo "pass  $name ($simulator): $(grep -B 1 -x "TEST PASS" "$log" | head -n 1)"
    else
      echo "FAIL  $name ($simulator), see $log"
      grep "FAIL" "$log" | head -n 5
      failed=1
    fi
  done
}

for case in shapes overflow full random reset boundary; do
  python3 "$here/cluster_reference.py" "$case" "$build/cases/$case"
done

run shapes +case="$build/cases/shapes"
run shapes_stalled +case="$build/cases/shapes" +valid=30 +ready=40 +seed=2
run overflow +case="$build/cases/overflow" +ready=90 +seed=3
run full +case="$build/cases/full" +valid=80 +ready=70 +seed=4
run random +case="$build/cases/random" +valid=60 +ready=60 +seed=5
run random_fast +case="$build/cases/random"
run reset +case="$build/cases/reset" +valid=70 +ready=80 +seed=6
run boundary +case="$build/cases/boundary" +valid=50 +ready=50 +seed=7

# the bench must see a single wrong expected record
mkdir -p "$build/cases/broken"
cp "$build/cases/shapes/stimulus.hex" "$build/cases/shapes/counts.hex" "$build/cases/broken/"
awk 'NR == 4801 { $0 = sprintf("%s%x", substr($0, 1, 16), (index("0123456789abcdef", substr($0, 17, 1)) % 16)) } { print }' \
  "$build/cases/shapes/expected.hex" > "$build/cases/broken/expected.hex"
"$build/obj/ofe_cluster_tb" +case="$build/cases/broken" > "$build/broken.log" 2>&1 || true
if grep -qx "TEST FAIL: 1 errors" "$build/broken.log"; then
  echo "pass  broken: one altered expected record is reported"
else
  echo "FAIL  broken: the altered expected record was not reported"
  failed=1
fi

exit $failed
