# Candidate moves of the clock buffers at a hot spot, from the tables of flow/clock_clusters.tcl and
# flow/ir_spots.py, for the quick analysis of flow/ir_quick.tcl (specification, Release 1.2).
#
#   python3 flow/spread_moves.py CLUSTERS RUNS SPOTS RAIL RANK MAX_UM KEEP OUT
#
# CLUSTERS and RUNS are clock_clusters.tcl's clusters.tsv and runs.tsv, SPOTS an ir_spots.py table,
# RAIL and RANK name the hot spot. The buffers moved are the cluster buffers within SPACING um of the
# spot. Each goes to a free run (abutting fillers at least its width) at most MAX_UM from where it is,
# in another row than its own, chosen for the largest distance from the spot and, between equal ones,
# the furthest south; a run takes one buffer. KEEP is a regular expression: buffers whose names match
# it stay where they are (the high-level buffers, whose wires the port budgets follow). OUT receives
# the moves (instance, x_um, y_um, orient) and prints each with its distance.
import csv
import math
import re
import sys

SPACING = 40.0
ROW = 3.78


def read(path):
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL {path} is empty")
    return rows


def main():
    if len(sys.argv) != 9:
        sys.exit("FAIL usage: spread_moves.py CLUSTERS RUNS SPOTS RAIL RANK MAX_UM KEEP OUT")
    clusters, runs, spots = read(sys.argv[1]), read(sys.argv[2]), read(sys.argv[3])
    rail, rank, reach, keep, out = sys.argv[4], sys.argv[5], float(sys.argv[6]), re.compile(sys.argv[7]), sys.argv[8]
    spot = [row for row in spots if row["rail"] == rail and row["rank"] == rank]
    if len(spot) != 1:
        sys.exit(f"FAIL no spot {rail} {rank} in {sys.argv[3]}")
    sx, sy = float(spot[0]["x_um"]), float(spot[0]["y_um"])
    chosen = [row for row in clusters if math.hypot(float(row["x_um"]) - sx, float(row["y_um"]) - sy) <= SPACING]
    moving = sorted((row for row in chosen if not keep.search(row["instance"])), key=lambda row: -float(row["power_mw"]))
    taken = set()
    moves = []
    for row in moving:
        name, x, y, width = row["instance"], float(row["x_um"]), float(row["y_um"]), float(row["width_um"])
        best = None
        for run in runs:
            if run["instance"] != name:
                continue
            ry, x0, x1 = float(run["row_y_um"]), float(run["x0_um"]), float(run["x1_um"])
            if abs(ry + ROW / 2 - y) < ROW / 2:
                continue
            # either end of the run, where the run is still free
            for left in (x0, x1 - width):
                key = (ry, round(left, 2))
                if any(t[0] == ry and t[1] < left + width and left < t[2] for t in taken):
                    continue
                cx, cy = left + width / 2, ry + ROW / 2
                distance = math.hypot(cx - x, cy - y)
                if distance > reach:
                    continue
                score = (round(math.hypot(cx - sx, cy - sy), 1), -cy)
                if best is None or score > best[0]:
                    best = (score, left, ry, run["orient"], distance)
        if best is None:
            print(f"{name}: no free run within {reach:g} um")
            continue
        _, left, ry, orient, distance = best
        taken.add((ry, left, left + width))
        moves.append((name, left, ry, orient))
        print(f"{name} {row['master']}: ({x:.1f}, {y:.1f}) to ({left + width / 2:.1f}, {ry + ROW / 2:.1f}), "
              f"{distance:.1f} um, {math.hypot(left + width / 2 - sx, ry + ROW / 2 - sy):.1f} um from the spot")
    kept = [row["instance"] for row in chosen if keep.search(row["instance"])]
    print(f"spot {rail} {rank} at ({sx:.1f}, {sy:.1f}): {len(chosen)} cluster buffers within {SPACING:g} um, "
          f"{len(moves)} moved, kept: {' '.join(kept) or '-'}")
    with open(out, "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(["instance", "x_um", "y_um", "orient"])
        writer.writerows((name, f"{left:.2f}", f"{ry:.2f}", orient) for name, left, ry, orient in moves)


main()
