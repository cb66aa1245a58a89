#!/bin/sh
# cycles a feature of the virus run against the read latency of the bench memory
set -e
cd "$(dirname "$0")/../.."

latencies=${*:-"1 20 40 45 60 120"}
build=${BUILD:-build/tb_latency}
mkdir -p $build

# build once, through run.sh, with the first latency's run
set -- $latencies
BUILD=$build RUNS=1 PLUSARGS="${PLUSARGS:-} +read_latency=$1" tests/tb/run.sh virus > $build/read_latency.log 2>&1 \
  || { cat $build/read_latency.log; exit 1; }
mv $build/virus.log $build/virus_$1.log
shift

# the other latencies, RUNS at a time, with run.sh's arguments so that the runs match its own
started=0
for latency in "$@"; do
  timeout 3600 $build/obj/ofe_tb +verilator+seed+1 +test=virus +period_ns=8.51 ${PLUSARGS:-} +read_latency=$latency \
    > $build/virus_$latency.log 2>&1 &
  started=$((started + 1))
  if [ $started -ge ${RUNS:-1} ]; then
    wait
    started=0
  fi
done
wait

status=0
printf '%12s  %16s  %s\n' "read latency" "cycles a feature" "verdict"
for latency in $latencies; do
  verdict=$(grep -E '^BENCH (PASS|FAIL)' $build/virus_$latency.log | tail -1)
  figure=$(sed -n 's/^FIGURE virus_cycles_per_feature \([0-9][0-9]*\)$/\1/p' $build/virus_$latency.log | tail -1)
  printf '%12s  %16s  %s\n' "$latency" "${figure:-missing}" "${verdict:-no verdict}"
  if [ "$verdict" != "BENCH PASS" ] || [ -z "$figure" ]; then
    status=1
  fi
done
exit $status
