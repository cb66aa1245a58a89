# Compares two tables of flow/eco2_arrivals.tcl at one corner (release 1.1's final database against
# release 1.2's) and prints, per clock, the mean arrival before and after; per moved buffer, the mean,
# smallest and largest change of arrival at the register clock pins below it; and the largest change at
# any other pin, and apart the pins that hang below another moved buffer (or none) after than before. It
# fails when the two tables do not name the same pins.
#
#   python3 flow/eco2_arrivals.py BEFORE.tsv AFTER.tsv CORNER
import csv
import sys
from collections import defaultdict


def read(path):
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL {path} is empty")
    return {(row["clock"], row["pin"]): row for row in rows}


def main():
    if len(sys.argv) != 4:
        sys.exit("FAIL usage: eco2_arrivals.py BEFORE.tsv AFTER.tsv CORNER")
    before, after, corner = read(sys.argv[1]), read(sys.argv[2]), sys.argv[3]
    if set(before) != set(after):
        only = sorted(set(before) ^ set(after))
        sys.exit(f"FAIL the tables name different pins ({len(only)}), e.g. {only[:5]}")
    for clock in sorted({key[0] for key in before}):
        keys = [key for key in before if key[0] == clock]
        mean0 = sum(float(before[key]["arrival_ns"]) for key in keys) / len(keys)
        mean1 = sum(float(after[key]["arrival_ns"]) for key in keys) / len(keys)
        print(f"{corner}\t{clock}\tmean of {len(keys)} pins\t{mean0:.4f}\t{mean1:.4f}\t{(mean1 - mean0) * 1e3:+.2f} ps")
    changes = defaultdict(list)
    for key, row in before.items():
        if row["moved_buffer"] != after[key]["moved_buffer"]:
            changes[f"pins that changed branch ({row['moved_buffer']} to {after[key]['moved_buffer']})"].append(
                (float(after[key]["arrival_ns"]) - float(row["arrival_ns"])) * 1e3)
            continue
        changes[row["moved_buffer"]].append((float(after[key]["arrival_ns"]) - float(row["arrival_ns"])) * 1e3)
    for buffer in sorted(changes):
        values = changes[buffer]
        label = "other pins" if buffer == "-" else buffer
        print(f"{corner}\t{label}\t{len(values)} pins\tmean {sum(values) / len(values):+.2f} ps\t"
              f"min {min(values):+.2f} ps\tmax {max(values):+.2f} ps")


main()
