# The share of the die that TopMetal1 covers (wires and pins of every net, overlaps counted once), the
# figure of the kit's global density rules TM1.c (at least 25%) and TM1.d (at most 70%), which the
# sign-off's DRC run leaves out with the density deck. Used to choose the width of release 1.2's straps
# (flow/straps.py); it prints the figure and fails outside the two bounds.
#
#   openroad -no_init -python flow/tm1_density.py DB
import sys

import odb

LOW, HIGH = 25.0, 70.0


def main():
    if len(sys.argv) != 2:
        sys.exit("FAIL usage: tm1_density.py DB")
    db = odb.dbDatabase.create()
    if odb.read_db(db, sys.argv[1]) is None:
        sys.exit(f"FAIL cannot read {sys.argv[1]}")
    block = db.getChip().getBlock()
    boxes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "TopMetal1":
                    boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for term in net.getBTerms():
            for pin in term.getBPins():
                for box in pin.getBoxes():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == "TopMetal1":
                        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not boxes:
        sys.exit("FAIL no TopMetal1 shape")
    # the union's area, band by band between the boxes' edges in y
    edges = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0
    for y0, y1 in zip(edges, edges[1:]):
        spans = sorted((box[0], box[2]) for box in boxes if box[1] <= y0 and box[3] >= y1)
        covered, current = 0, None
        for x0, x1 in spans:
            if current is None or x0 > current[1]:
                if current:
                    covered += current[1] - current[0]
                current = [x0, x1]
            else:
                current[1] = max(current[1], x1)
        if current:
            covered += current[1] - current[0]
        area += covered * (y1 - y0)
    die = block.getDieArea()
    share = 100.0 * area / (die.dx() * die.dy())
    print(f"{sys.argv[1]}: TopMetal1 covers {share:.1f}% of the die ({len(boxes)} shapes)")
    if not LOW <= share <= HIGH:
        sys.exit(f"FAIL TopMetal1 density {share:.1f}% is outside {LOW:g}% to {HIGH:g}%")


main()
