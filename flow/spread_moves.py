# Candidate moves of the clock buffers at a hot spot, from the tables of flow/clock_clusters.tcl and
# flow/ir_spots.py, for the quick analysis of flow/ir_quick.tcl (specification, Release 1.2).
#
#   python3 flow/spread_moves.py CLUSTERS RUNS NETS SPOTS RAIL RANK MAX_UM KEEP OUT
#
# CLUSTERS, RUNS and NETS are clock_clusters.tcl's clusters.tsv, runs.tsv and nets.tsv, SPOTS an
# ir_spots.py table,
# RAIL and RANK name the hot spot. The buffers moved are the cluster buffers within SPACING um of the
# spot. Each goes to a free run (abutting fillers at least its width) at most MAX_UM from where it is,
# in another row than its own, where neither the buffer's input net nor its output net changes its
# length by more than WIRE_UM (environment, default 15 um; the length is the rectilinear spanning tree
# of the net's pins, the buffer's taken at its centre), since a longer or shorter clock wire moves the
# arrival at every register below the buffer. A buffer whose input or output net spans more than NET_UM
# (environment, default 800 um, the same spanning tree) is not moved at all: the route of the ECO gives
# such a net a new path, which can be hundreds of um longer whatever the move (run I3: a 3.8 um move of
# clkbuf_6_62_0 took its 1,471 um input net to 1,799 um and missed hold at an SRAM on that net). Among
# the places left the one furthest from the spot is chosen and, between equal ones, the furthest south; a
# run takes one buffer. KEEP is a regular expression: buffers whose names match
# it stay where they are (the high-level buffers, whose wires the port budgets follow). OUT receives
# the moves (instance, x_um, y_um, orient) and prints each with its distance.
import csv
import math
import os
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


def spanning(points):
    """Length of the rectilinear minimum spanning tree of the points (Prim)."""
    if len(points) < 2:
        return 0.0
    best = [math.inf] * len(points)
    best[0] = 0.0
    left = set(range(len(points)))
    total = 0.0
    while left:
        i = min(left, key=lambda k: best[k])
        left.remove(i)
        total += best[i]
        for k in left:
            best[k] = min(best[k], abs(points[i][0] - points[k][0]) + abs(points[i][1] - points[k][1]))
    return total


def main():
    if len(sys.argv) != 10:
        sys.exit("FAIL usage: spread_moves.py CLUSTERS RUNS NETS SPOTS RAIL RANK MAX_UM KEEP OUT")
    clusters, runs, nets, spots = read(sys.argv[1]), read(sys.argv[2]), read(sys.argv[3]), read(sys.argv[4])
    rail, rank, reach, keep, out = sys.argv[5], sys.argv[6], float(sys.argv[7]), re.compile(sys.argv[8]), sys.argv[9]
    wire = float(os.environ.get("WIRE_UM", "15"))
    longest = float(os.environ.get("NET_UM", "800"))
    pins = {}
    for row in nets:
        pins.setdefault((row["instance"], row["role"]), []).append((float(row["x_um"]), float(row["y_um"])))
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
        if (name, "in") not in pins or (name, "out") not in pins:
            sys.exit(f"FAIL {name} has no input or output net in {sys.argv[3]}")
        before = {role: spanning(pins[(name, role)] + [(x, y)]) for role in ("in", "out")}
        if max(before.values()) > longest:
            print(f"{name}: not moved, its input net spans {before['in']:.0f} um and its output net "
                  f"{before['out']:.0f} um, more than {longest:g} um")
            continue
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
                change = {role: spanning(pins[(name, role)] + [(cx, cy)]) - before[role] for role in ("in", "out")}
                if max(abs(value) for value in change.values()) > wire:
                    continue
                score = (round(math.hypot(cx - sx, cy - sy), 1), -cy)
                if best is None or score > best[0]:
                    best = (score, left, ry, run["orient"], distance, change)
        if best is None:
            print(f"{name}: no free run within {reach:g} um that changes its nets by {wire:g} um or less")
            continue
        _, left, ry, orient, distance, change = best
        taken.add((ry, left, left + width))
        moves.append((name, left, ry, orient))
        print(f"{name} {row['master']}: ({x:.1f}, {y:.1f}) to ({left + width / 2:.1f}, {ry + ROW / 2:.1f}), "
              f"{distance:.1f} um, {math.hypot(left + width / 2 - sx, ry + ROW / 2 - sy):.1f} um from the spot, "
              f"input net {change['in']:+.1f} um, output net {change['out']:+.1f} um")
    kept = [row["instance"] for row in chosen if keep.search(row["instance"])]
    print(f"spot {rail} {rank} at ({sx:.1f}, {sy:.1f}): {len(chosen)} cluster buffers within {SPACING:g} um, "
          f"{len(moves)} moved, kept: {' '.join(kept) or '-'}")
    with open(out, "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(["instance", "x_um", "y_um", "orient"])
        writer.writerows((name, f"{left:.2f}", f"{ry:.2f}", orient) for name, left, ry, orient in moves)


main()
