#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/predictor
build=$root/build/predictor
cd "$root"

sources="rtl/ofe_predictor_divider.sv rtl/ofe_predictor.sv $here/ofe_predictor_tb.sv"

mkdir -p "$build"
verilator --binary --timing -j 2 -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --top-module ofe_predictor_tb -Mdir "$build/obj" -o ofe_predictor_tb $sources \
  > "$build/verilator.log" 2>&1 || { tail -30 "$build/verilator.log"; exit 1; }
iverilog -g2012 -s ofe_predictor_tb -o "$build/ofe_predictor_tb.vvp" $sources > "$build/iverilog.log" 2>&1 || { grep -v sorry "$build/iverilog.log" | tail -30; exit 1; }

failed=0
run() {
  name=$1
  shift
  for simulator in verilator icarus; do
    log=$build/$name.$simulator.log
    if [ $simulator = verilator ]; then
      "$build/obj/ofe_predictor_tb" "$@" > "$log" 2>&1 || true
    else
      vvp -n "$build/ofe_predictor_tb.vvp" "$@" > "$log" 2>&1 || true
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

for case in identity road crossing wide edges; do
  python3 "$here/predictor_cases.py" "$case" "$build/cases/$case"
done

run identity +case="$build/cases/identity"
run road +case="$build/cases/road" +ready=60 +seed=2
run crossing +case="$build/cases/crossing" +valid=50 +ready=30 +seed=3
run wide +case="$build/cases/wide" +ready=70 +seed=4
run wide_stalled +case="$build/cases/wide" +valid=20 +ready=10 +seed=5
run edges +case="$build/cases/edges" +valid=80 +ready=50 +seed=6
run edges_fast +case="$build/cases/edges"

# the bench must see a single wrong expected response
mkdir -p "$build/cases/broken"
cp "$build/cases/edges/stimulus.hex" "$build/cases/edges/count.hex" "$build/cases/broken/"
awk 'NR == 700 { $0 = sprintf("%s%x", substr($0, 1, 8), (index("0123456789abcdef", substr($0, 9, 1)) % 16)) } { print }' \
  "$build/cases/edges/expected.hex" > "$build/cases/broken/expected.hex"
"$build/obj/ofe_predictor_tb" +case="$build/cases/broken" > "$build/broken.log" 2>&1 || true
if grep -qx "TEST FAIL: 1 errors" "$build/broken.log"; then
  echo "pass  broken: one altered expected response is reported"
else
  echo "FAIL  broken: the altered expected response was not reported"
  failed=1
fi

exit $failed
