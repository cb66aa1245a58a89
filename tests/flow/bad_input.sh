#!/bin/sh
# the floorplan check must fail on each deliberately altered copy of the placed database
set -u
database=$1
scratch=$(dirname "$database")/altered
mkdir -p "$scratch"
status=0
for change in orientation pin_order keep_out scan; do
  openroad -no_init -python tests/flow/alter.py "$database" "$scratch/$change.odb" "$change" > "$scratch/$change.log" 2>&1 || { echo "could not alter the database ($change)"; status=1; continue; }
  if openroad -no_init -python tests/flow/check_floorplan.py "$scratch/$change.odb" >> "$scratch/$change.log" 2>&1; then
    echo "bad input $change: the check passed, which it must not"
    status=1
  else
    echo "bad input $change: rejected, $(grep -m1 '^FAIL' "$scratch/$change.log")"
  fi
done
exit $status
