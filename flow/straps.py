# The TopMetal1 straps of both rails are widened from the 20 um that pdngen draws (flow/pdn.tcl) to
# 23 um, to lower the static drop at the virus hot spots (specification, Power grid).
#
#   openroad -no_init -python flow/straps.py IN_DB OUT_DB [WIDTH_UM SPACE_UM]
#
# WIDTH_UM is 23 and SPACE_UM 3 unless given, so that make's stamp on this file covers them. A wider
# strap lowers the drop but covers more of the signal wires below, whose capacitance to it slows the
# paths that they carry (specification, Power grid, gives the trials of other widths).
#
# A strap is a TopMetal1 box of VDD or VSS, 20 um wide and taller than 500 um (the straps that run across
# the core, and the two west collectors). Each grows about its centre to WIDTH_UM, less where a TopMetal1
# shape (a wire or a pin, of any net, that the strap does not touch) beside it would come closer than
# SPACE_UM, where that shape is a strap that grows too each taking half of the room between them, and
# never past the core's east and west edges. A strap stays one box. The via stacks and TopVia1 arrays
# under the straps stay as they are. The script prints each strap's old and new edges and stops when no
# strap is found, when a strap cannot grow at all, or when a grown strap comes closer than SPACE_UM to a
# shape that it does not touch.
import sys

import odb

STRAP_UM = 20.0
TALL_UM = 500.0
WIDTH_UM = 23.0
SPACE_UM = 3.0


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit("FAIL usage: straps.py IN_DB OUT_DB [WIDTH_UM SPACE_UM]")
    db = odb.dbDatabase.create()
    if odb.read_db(db, sys.argv[1]) is None:
        sys.exit(f"FAIL cannot read {sys.argv[1]}")
    width_um, space_um = (float(sys.argv[3]), float(sys.argv[4])) if len(sys.argv) == 5 else (WIDTH_UM, SPACE_UM)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    layer = db.getTech().findLayer("TopMetal1")
    core = block.getCoreArea()
    space = int(round(space_um * dbu))
    grid = db.getTech().getManufacturingGrid() or 1

    # every TopMetal1 shape, with its net
    shapes = []
    straps = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != "TopMetal1":
                    continue
                strap = (net.getName() in ("VDD", "VSS") and abs(box.getDX() - STRAP_UM * dbu) < 1
                         and box.getDY() > TALL_UM * dbu)
                shapes.append((net.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), strap))
                if strap:
                    straps.append((net, swire, box))
        for term in net.getBTerms():
            for pin in term.getBPins():
                for box in pin.getBoxes():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == "TopMetal1":
                        shapes.append((net.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), False))
    if not straps:
        sys.exit("FAIL no TopMetal1 strap of VDD or VSS found")

    half = int(round(width_um * dbu / 2 / grid)) * grid
    planned = []
    for net, swire, box in straps:
        x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
        centre = (x0 + x1) // 2
        left, right = centre - half, centre + half
        left, right = max(left, core.xMin()), min(right, core.xMax())
        for name, ox0, oy0, ox1, oy1, grows in shapes:
            if oy1 + space <= y0 or oy0 - space >= y1:
                continue
            # a shape of the same net that the strap touches (the collector that it ends on, the strap itself)
            # merges with it; any other keeps its distance, whatever its net, or the gap becomes a notch
            if name == net.getName() and ox0 <= x1 and ox1 >= x0 and oy0 <= y1 and oy1 >= y0:
                continue
            # another strap that grows too gets half of the room between the two
            if ox1 <= x0:
                left = max(left, (x0 + ox1 + space + 1) // 2 if grows else ox1 + space)
            elif ox0 >= x1:
                right = min(right, (x1 + ox0 - space) // 2 if grows else ox0 - space)
            else:
                sys.exit(f"FAIL the {net.getName()} strap at x {x0 / dbu:.2f} overlaps {name}'s TopMetal1")
        left = min(x0, (left + grid - 1) // grid * grid)
        right = max(x1, right // grid * grid)
        if left == x0 and right == x1:
            sys.exit(f"FAIL the {net.getName()} strap at x {x0 / dbu:.2f} to {x1 / dbu:.2f} has no room to grow")
        planned.append((net, swire, box, left, right))

    # grown straps of different nets must keep the spacing between themselves too
    for i, (net, _, box, left, right) in enumerate(planned):
        for other, _, obox, oleft, oright in planned[i + 1:]:
            if obox.yMax() + space <= box.yMin() or obox.yMin() - space >= box.yMax():
                continue
            gap = max(oleft - right, left - oright)
            if gap < space:
                sys.exit(f"FAIL grown straps of {net.getName()} at x {left / dbu:.2f} and {other.getName()} at "
                         f"x {oleft / dbu:.2f} lie {gap / dbu:.2f} um apart")
    # and each grown strap from every other shape that it does not touch
    for net, _, box, left, right in planned:
        for name, ox0, oy0, ox1, oy1, grows in shapes:
            if grows or oy1 + space <= box.yMin() or oy0 - space >= box.yMax():
                continue
            if (name == net.getName() and ox0 <= box.xMax() and ox1 >= box.xMin() and oy0 <= box.yMax()
                    and oy1 >= box.yMin()):
                continue
            gap = max(ox0 - right, left - ox1)
            if gap < space:
                sys.exit(f"FAIL the grown {net.getName()} strap at x {left / dbu:.2f}..{right / dbu:.2f} lies "
                         f"{gap / dbu:.2f} um from {name}'s TopMetal1 at x {ox0 / dbu:.2f}..{ox1 / dbu:.2f}")

    added = 0.0
    for net, swire, box, left, right in planned:
        x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
        shape = box.getWireShapeType()
        odb.dbSBox_destroy(box)
        odb.dbSBox_create(swire, layer, left, y0, right, y1, shape)
        added += (right - left - (x1 - x0)) * (y1 - y0) / dbu / dbu
        print(f"{net.getName()} strap x {x0 / dbu:.2f}..{x1 / dbu:.2f} -> {left / dbu:.2f}..{right / dbu:.2f} "
              f"({(right - left) / dbu:.2f} um), y {y0 / dbu:.2f}..{y1 / dbu:.2f}")
    core_area = core.dx() * core.dy() / dbu / dbu
    print(f"straps: {len(planned)} straps grown to at most {width_um:g} um, {added:.0f} um2 of TopMetal1 added "
          f"({100 * added / core_area:.1f}% of the core)")
    odb.write_db(db, sys.argv[2])


main()
