# Hot spots of the static drop, from the voltage files of an IR analysis (the sign-off's ir folder or
# flow/ir_quick.tcl's), with what lies around each one, for the hot-spot table of the specification
# (Power grid, Hot spots).
#
#   openroad -no_init -python flow/ir_spots.py DB VOLTAGES POWER OUT [SPOTS]
#
# DB is the analysed database, VOLTAGES a folder with VDD.voltage.csv and VSS.voltage.csv, POWER a
# table of each instance's power (the sign-off's power/instances.tsv), OUT the stem of the tables it
# writes (OUT.tsv, OUT.txt). Without SPOTS it finds the spots: on each rail the worst local maxima,
# each the worst pin within SPACING um of itself and at least SPACING um from a worse spot. With
# SPOTS (an OUT.tsv of an earlier run) it reads the drop at those points instead, so that two
# layouts are compared at the same places.
#
# For each spot it gives:
#  - the drop at 1.25 times the virus power: the worst pin within SPACING um of the point;
#  - the units of the top level whose cells lie within SPACING um, by their power, and the macros
#    within MACRO_REACH um on each side;
#  - the clock buffers within SPACING um, their power and their share of the power of all cells there;
#  - the drop split along its way from the taps (all at 1.25 times): 'collector' is the drop of the
#    least-dropped pin under the foot of the nearest strap of the rail (the lowest rows under it), the
#    drop of the taps, the collector and one rail stack; 'strap' is the least-dropped pin under the same
#    strap within SPACING um of the spot's height less the collector part, the strap's own drop up to
#    that height; 'local' is the rest, the drop through the stacks and rails around the spot and its own
#    current. The readings are of cell pins, not of the grid's nodes, so each part holds the last rail
#    stack and rail piece of the pin that it reads.
import csv
import math
import sys
from collections import defaultdict
from pathlib import Path

import odb
from openroad import Design, Tech

MARGIN = 1.25
SUPPLY = {"VDD": 1.2, "VSS": 0.0}
SPOTS = 10
SPACING = 40.0
MACRO_REACH = 100.0
FOOT_ROWS = 20.0
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
# cells that carry a clock: the tree's buffers and inverters, and the clock gates
CLOCK_CELLS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_lgcp_", "sg13g2_slgcp_")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_rail(path, rail):
    if not path.is_file():
        fail(f"{path} is missing")
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0] != COLUMNS:
        fail(f"{path}: the header is not {','.join(COLUMNS)}")
    pins = []
    for number, row in enumerate(rows[1:], 2):
        try:
            instance, _, _, x, y, volts = row
            x, y, volts = float(x), float(y), float(volts)
        except ValueError:
            fail(f"{path} line {number} is not understood: {','.join(row)}")
        if not all(math.isfinite(value) for value in (x, y, volts)) or not instance:
            fail(f"{path} line {number} is not understood: {','.join(row)}")
        drop = SUPPLY[rail] - volts if rail == "VDD" else volts - SUPPLY[rail]
        pins.append((x, y, MARGIN * drop * 1e3, plain(instance)))
    if not pins:
        fail(f"{path} holds no voltages")
    return pins


def read_power(path):
    power = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if not reader.fieldnames or "instance" not in reader.fieldnames or "total_w" not in reader.fieldnames:
            fail(f"{path}: no instance and total_w columns")
        for row in reader:
            try:
                power[plain(row["instance"])] = float(row["total_w"])
            except ValueError:
                fail(f"{path}: the power of {row['instance']} is not a number")
    if not power:
        fail(f"{path} holds no instances")
    return power


class Grid:
    """Points binned into squares of SPACING um, for lookups within SPACING um."""

    def __init__(self, items):
        self.bins = defaultdict(list)
        for item in items:
            self.bins[(int(item[0] // SPACING), int(item[1] // SPACING))].append(item)

    def near(self, x, y, reach=SPACING):
        column, row = int(x // SPACING), int(y // SPACING)
        span = int(math.ceil(reach / SPACING))
        for dx in range(-span, span + 1):
            for dy in range(-span, span + 1):
                for item in self.bins.get((column + dx, row + dy), ()):
                    if (item[0] - x) ** 2 + (item[1] - y) ** 2 <= reach ** 2:
                        yield item


def clock_buffers(block):
    """The buffers, inverters and clock gates reached from the clock ports through such cells."""
    found = set()
    nets = [term.getNet() for term in block.getBTerms() if term.getName() in ("clk", "pclk") and term.getNet()]
    seen = {net.getName() for net in nets}
    if len(nets) != 2:
        fail("the block has no clk and pclk ports")
    while nets:
        net = nets.pop()
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if not iterm.isInputSignal() or not master.startswith(CLOCK_CELLS):
                continue
            found.add(inst.getName())
            for other in inst.getITerms():
                if other.isOutputSignal() and other.getNet() and other.getNet().getName() not in seen:
                    seen.add(other.getNet().getName())
                    nets.append(other.getNet())
    return found


def straps(block, rail):
    """The rail's upright TopMetal1 straps as (x low, x high, y low, y high) in um."""
    dbu = block.getDbUnitsPerMicron()
    found = []
    net = block.findNet(rail)
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "TopMetal1":
                continue
            width, height = box.getDX() / dbu, box.getDY() / dbu
            if height > 10 * width:
                found.append((box.xMin() / dbu, box.xMax() / dbu, box.yMin() / dbu, box.yMax() / dbu))
    if not found:
        fail(f"{rail} has no upright TopMetal1 strap")
    return found


def split(pins, strap_list, x, y, drop):
    """The nearest strap of the rail with cell pins under it at the spot's height, as (its centre, the
    height of its foot reading, the collector, strap and local parts), or None where no strap has."""
    over = sorted((strap for strap in strap_list if strap[2] <= y <= strap[3]),
                  key=lambda strap: abs((strap[0] + strap[1]) / 2 - x))
    for low, high, _, _ in over:
        under = [pin for pin in pins if low <= pin[0] <= high]
        level = [pin[2] for pin in under if abs(pin[1] - y) <= SPACING]
        if not level:
            continue
        first = min(pin[1] for pin in under)
        foot = min(pin[2] for pin in under if pin[1] <= first + FOOT_ROWS)
        height = min(level)
        return (low + high) / 2, first, foot, height - foot, drop - height
    return None


def find_spots(pins, grid):
    chosen = []
    for pin in sorted(pins, key=lambda pin: -pin[2]):
        if len(chosen) == SPOTS:
            break
        if any((pin[0] - other[0]) ** 2 + (pin[1] - other[1]) ** 2 < SPACING ** 2 for other in chosen):
            continue
        # a local maximum: no pin within SPACING um drops more
        if all(other[2] <= pin[2] for other in grid.near(pin[0], pin[1])):
            chosen.append(pin)
    return [(pin[0], pin[1]) for pin in chosen]


def main():
    if len(sys.argv) not in (5, 6):
        fail("usage: ir_spots.py DB VOLTAGES POWER OUT [SPOTS]")
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    folder, power, out = Path(sys.argv[2]), read_power(sys.argv[3]), Path(sys.argv[4])
    given = None
    if len(sys.argv) == 6:
        given = defaultdict(list)
        with open(sys.argv[5], newline="") as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                given[row["rail"]].append((float(row["x_um"]), float(row["y_um"])))
        if not given:
            fail(f"{sys.argv[5]} names no spots")

    clocks = clock_buffers(block)
    cells, macros = [], []
    missing = 0
    for inst in block.getInsts():
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu
        name = plain(inst.getName())
        if inst.getMaster().isBlock():
            macros.append((name, box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
            continue
        if name not in power:
            if not inst.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap")):
                missing += 1
            continue
        cells.append((x, y, power[name], name, name in clocks))
    if missing:
        fail(f"{missing} cells of the database have no power in {sys.argv[3]}")
    cell_grid = Grid(cells)

    table = [["rail", "rank", "x_um", "y_um", "drop_mv", "instance", "collector_mv", "strap_mv", "local_mv", "strap_x_um", "foot_y_um",
              "cell_mw", "clock_mw", "clock_share_pct", "clock_buffers", "units", "macros"]]
    text = [f"Drop at {MARGIN} times the virus power (mV), the worst pin within {SPACING:g} um of each spot, "
            f"read from {folder}; power from {sys.argv[3]}.", ""]
    for rail in SUPPLY:
        pins = read_rail(folder / f"{rail}.voltage.csv", rail)
        pin_grid = Grid(pins)
        strap_list = straps(block, rail)
        spots = given[rail] if given is not None else find_spots(pins, pin_grid)
        if not spots:
            fail(f"{rail}: no spot")
        text.append(f"{rail}: worst pin {max(pin[2] for pin in pins):.2f} mV over {len(pins)} pins, {len(strap_list)} straps")
        for rank, (x, y) in enumerate(spots, 1):
            near = list(pin_grid.near(x, y))
            if not near:
                fail(f"{rail}: no pin within {SPACING:g} um of ({x:.1f}, {y:.1f})")
            worst = max(near, key=lambda pin: pin[2])
            parts = split(pins, strap_list, x, y, worst[2])
            around = list(cell_grid.near(x, y))
            total = sum(cell[2] for cell in around)
            clocked = sorted((cell for cell in around if cell[4]), key=lambda cell: -cell[2])
            clock = sum(cell[2] for cell in clocked)
            units = defaultdict(float)
            for cell in around:
                units[cell[3].split(".")[0] if "." in cell[3] else "(top)"] += cell[2]
            unit_text = " ".join(f"{unit}:{share / total * 100:.0f}%" for unit, share in sorted(units.items(), key=lambda item: -item[1])[:3]) if total else "-"
            sides = []
            for name, x0, y0, x1, y1 in macros:
                dx = max(x0 - x, 0, x - x1)
                dy = max(y0 - y, 0, y - y1)
                if math.hypot(dx, dy) <= MACRO_REACH:
                    side = "W" if x1 < x else "E" if x0 > x else "S" if y1 < y else "N" if y0 > y else "on"
                    sides.append(f"{side}:{name}@{math.hypot(dx, dy):.0f}")
            buffers = " ".join(f"{cell[3]}:{cell[2] * 1e3:.3f}" for cell in clocked) or "-"
            collector, strap, local, strap_x, foot_y = ("", "", "", "", "") if parts is None else (
                f"{parts[2]:.2f}", f"{parts[3]:.2f}", f"{parts[4]:.2f}", f"{parts[0]:.1f}", f"{parts[1]:.1f}")
            table.append([rail, rank, f"{x:.1f}", f"{y:.1f}", f"{worst[2]:.2f}", worst[3], collector, strap, local, strap_x, foot_y,
                          f"{total * 1e3:.3f}", f"{clock * 1e3:.3f}", f"{(clock / total * 100) if total else 0:.1f}",
                          buffers, unit_text, " ".join(sides) or "-"])
            text.append(f"  {rank:2d} ({x:7.1f}, {y:7.1f}) {worst[2]:6.2f} mV at {worst[3]}; collector {collector or '-'}, "
                        f"strap {strap or '-'} (x {strap_x or '-'}, foot at y {foot_y or '-'}), local {local or '-'}; cells {total * 1e3:.3f} mW, "
                        f"clock buffers {clock * 1e3:.3f} mW ({(clock / total * 100) if total else 0:.1f}%): {buffers}; "
                        f"units {unit_text}; macros {' '.join(sides) or '-'}")
        text.append("")
    with open(out.with_suffix(".tsv"), "w", newline="") as stream:
        csv.writer(stream, delimiter="\t", lineterminator="\n").writerows(table)
    out.with_suffix(".txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))


main()
