"""Cell density in the channels between macros of a placed or routed database.

Run: openroad -no_init -python runs/f5-channel-density.py DATABASE
The channels are found as in flow/place.tcl (gaps of at most 200 um between two macros); each line
gives a channel, the row area inside it and the standard cells' area that lies in it (by cell
centre), filler and tap cells aside. Written for run F5 (the figures in runs/f5-channels.rst).
"""
import sys
import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
most = 200 * dbu
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
if not macros:
    sys.exit("no macros in " + sys.argv[1])
boxes = set()
for a in macros:
    for b in macros:
        if a is b:
            continue
        x0, x1 = max(a.xMin(), b.xMin()), min(a.xMax(), b.xMax())
        gap = b.yMin() - a.yMax()
        if x1 > x0 and 0 < gap <= most:
            boxes.add((x0, a.yMax(), x1, b.yMin()))
        y0, y1 = max(a.yMin(), b.yMin()), min(a.yMax(), b.yMax())
        gap = b.xMin() - a.xMax()
        if y1 > y0 and 0 < gap <= most:
            boxes.add((a.xMax(), y0, b.xMin(), y1))
        up = b.yMin() - a.yMax()
        if 0 < up <= most:
            if 0 < b.xMin() - a.xMax() <= most:
                boxes.add((a.xMax(), a.yMax(), b.xMin(), b.yMin()))
            if 0 < a.xMin() - b.xMax() <= most:
                boxes.add((b.xMax(), a.yMax(), a.xMin(), b.yMin()))
rows = [row.getBBox() for row in block.getRows()]


def overlap(box, other):
    dx = min(box[2], other.xMax()) - max(box[0], other.xMin())
    dy = min(box[3], other.yMax()) - max(box[1], other.yMin())
    return dx * dy if dx > 0 and dy > 0 else 0


cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL") or not inst.isPlaced():
        continue
    bb = inst.getBBox()
    cells.append(((bb.xMin() + bb.xMax()) // 2, (bb.yMin() + bb.yMax()) // 2, master.getWidth() * master.getHeight()))
print("channel (um)                                   row area um2   cell area um2   density")
for box in sorted(boxes):
    row_area = sum(overlap(box, row) for row in rows)
    cell_area = sum(area for x, y, area in cells if box[0] <= x < box[2] and box[1] <= y < box[3])
    density = f"{100.0 * cell_area / row_area:6.1f}%" if row_area else "   no rows"
    print(f"{box[0]/dbu:8.2f} {box[1]/dbu:8.2f} {box[2]/dbu:8.2f} {box[3]/dbu:8.2f}   "
          f"{row_area/dbu/dbu:12.0f}   {cell_area/dbu/dbu:13.0f}   {density}")
