#!/bin/bash
# Step 2 of the clock-buffer spreading (specification, Release 1.2): the candidate moves of each hot
# spot's clock buffers, each judged by the quick IR analysis on a scratch copy of the database, before
# any of them is made.
#
#   flow/spread_trial.sh DB SPEF POWER SPOTS OUT [JOBS]
#
# DB is release 1.1's final database, SPEF its typical extraction, POWER the sign-off's table of each
# instance's virus power, SPOTS the hot-spot table that flow/ir_spots.py made of the sign-off's analysis.
# For each spot with cluster buffers within 40 um, two variants: every such buffer moved, and the
# buffers below level 7 of the tree kept (their wires set the mean arrival that the port budgets count
# from). Each variant alone, and a baseline with no move, runs through flow/ir_quick.tcl, and
# flow/ir_spots.py reads the drop at every spot of SPOTS. OUT/summary.tsv gives, for each variant, the
# spot's drop in the baseline and with the variant, and the worst change at any other spot.
set -euo pipefail
db=$1 spef=$2 power=$3 spots=$4 out=$5 jobs=${6:-8}
reach=${SPREAD_REACH:-60}
keep='^clkbuf_[0-4]_'
mkdir -p "$out"
: > "$out/unmoved.txt"

CLUSTER_DB=$db CLUSTER_SPEF=$spef CLUSTER_OUT=$out/clusters openroad -no_init -exit flow/clock_clusters.tcl > "$out/clusters.log" 2>&1 \
  || { tail -20 "$out/clusters.log"; exit 1; }
grep -E '^(clock_clusters|cluster)' "$out/clusters.log"

# the variants: one folder each, with its moves
variants=(baseline)
mkdir -p "$out/baseline"
printf 'instance\tx_um\ty_um\torient\n' > "$out/baseline/moves.tsv"
tail -n +2 "$spots" | cut -f1,2 | while read -r rail rank; do
  for kind in all kept; do
    name=${rail}_${rank}_$kind
    mkdir -p "$out/$name"
    pattern=$([ $kind = all ] && echo '^$' || echo "$keep")
    python3 flow/spread_moves.py "$out/clusters/clusters.tsv" "$out/clusters/runs.tsv" "$out/clusters/nets.tsv" "$spots" "$rail" "$rank" "$reach" \
      "$pattern" "$out/$name/moves.tsv" > "$out/$name/moves.log"
    if [ "$(wc -l < "$out/$name/moves.tsv")" -le 1 ]; then
      echo "$name: $(grep -c 'no free run' "$out/$name/moves.log") buffers without a free run that keeps their nets, $(grep -c 'not moved, its input net' "$out/$name/moves.log") on a net too long to move; $(tail -1 "$out/$name/moves.log")" >> "$out/unmoved.txt"
      rm -rf "${out:?}/$name"
    fi
  done
done
for folder in "$out"/*/; do
  [ -f "$folder/moves.tsv" ] && basename "$folder"
done > "$out/variants.txt"
echo "variants: $(wc -l < "$out/variants.txt")"

run_one() {
  local folder=$1
  QUICK_DB=$db QUICK_POWER=$power QUICK_OUT=$folder/ir QUICK_MOVES=$folder/moves.tsv \
    openroad -no_init -exit flow/ir_quick.tcl > "$folder/quick.log" 2>&1 || { echo "FAIL quick $folder"; return 1; }
  openroad -no_init -python flow/ir_spots.py "$db" "$folder/ir" "$power" "$folder/spots" "$spots" > "$folder/spots.log" 2>&1 \
    || { echo "FAIL spots $folder"; return 1; }
  rm -f "$folder"/ir/*.csv
}
export -f run_one
export db power spots
sed "s#^#$out/#" "$out/variants.txt" | xargs -P "$jobs" -I{} bash -c 'run_one {}'

python3 - "$out" "$spots" <<'EOF'
import csv, sys
from pathlib import Path
out = Path(sys.argv[1])
def table(path):
    with open(path, newline="") as stream:
        return {(row["rail"], row["rank"]): float(row["drop_mv"]) for row in csv.DictReader(stream, delimiter="\t")}
base = table(out / "baseline" / "spots.tsv")
signoff = table(Path(sys.argv[2]))
agreement = [["spot", "signoff_mv", "quick_mv", "difference_mv"]] + [
    [" ".join(key), f"{signoff[key]:.2f}", f"{base[key]:.2f}", f"{base[key] - signoff[key]:+.2f}"] for key in signoff]
with open(out / "agreement.tsv", "w", newline="") as stream:
    csv.writer(stream, delimiter="\t", lineterminator="\n").writerows(agreement)
print("largest difference between the quick baseline and the sign-off at a spot: "
      f"{max(abs(base[key] - signoff[key]) for key in signoff):.2f} mV")
lines = [["variant", "moved", "spot_before_mv", "spot_after_mv", "gain_mv", "worst_other_change_mv", "worst_other"]]
for name in (out / "variants.txt").read_text().split():
    if name == "baseline":
        continue
    rail, rank, kind = name.split("_")
    after = table(out / name / "spots.tsv")
    moved = sum(1 for _ in open(out / name / "moves.tsv")) - 1
    others = {key: after[key] - base[key] for key in base if key != (rail, rank)}
    worst = max(others, key=lambda key: others[key])
    lines.append([name, moved, f"{base[(rail, rank)]:.2f}", f"{after[(rail, rank)]:.2f}", f"{base[(rail, rank)] - after[(rail, rank)]:.2f}",
                  f"{others[worst]:+.2f}", " ".join(worst)])
with open(out / "summary.tsv", "w", newline="") as stream:
    csv.writer(stream, delimiter="\t", lineterminator="\n").writerows(lines)
for line in lines:
    print("\t".join(map(str, line)))
EOF
