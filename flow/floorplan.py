import math
import re
import sys

import odb
from openroad import Design, Tech

HALO = 40.0
KEEP_OUT = 10.0
CHANNEL_ROWS = 60.0
CHANNEL = KEEP_OUT + CHANNEL_ROWS + KEEP_OUT
TILE_CHANNEL_ROWS = 120.0
TILE_CHANNEL = KEEP_OUT + TILE_CHANNEL_ROWS + KEEP_OUT
TILE_GAP = 160.0
LINE_CHANNEL = TILE_CHANNEL
LINE_GAP = TILE_GAP
UNIT_DENSITY = 0.5

NORTH_GROUPS = [["pix_"], ["axi_wr_"], ["clk", "rst_n"], ["axi_rd_"], ["res_"]]
WEST_GROUPS = [["pclk", "presetn"], ["apb_"], ["irq"], ["test_mode", "scan_en"], ["scan_in"], ["scan_out"]]

DISTRIBUTED = {"clk", "pclk", "rst_n", "presetn", "test_mode", "scan_en"}

UNIT_GROUPS = {
    "north_west": ["u_pyramid", "u_tensor", "u_axi_write"],
    "registers": ["u_registers"],
    "south_east": ["u_engine", "u_predictor", "u_cluster"],
}

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()


def to_dbu(value):
    return int(round(value * dbu))


def to_um(value):
    return value / dbu


core_x0, core_y0 = to_um(core.xMin()), to_um(core.yMin())
core_x1, core_y1 = to_um(core.xMax()), to_um(core.yMax())


def snap(value, origin, pitch):
    return origin + pitch * math.floor((value - origin) / pitch + 1e-6)


def bus_key(name):
    match = re.match(r"(.*?)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# macros
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
tiles = [inst for inst in macros if inst.getMaster().getName().startswith("RM_IHPSG13_2P_256x32")]
lines = [inst for inst in macros if inst.getMaster().getName().startswith("RM_IHPSG13_2P_512x32")]


def bank_order(inst):
    match = re.search(r"bank(\d+)_(low|high)", inst.getName())
    return (int(match.group(1)), match.group(2) == "high")


tiles.sort(key=bank_order)
lines.sort(key=lambda inst: inst.getName())

placed = []


def place(inst, x, y, orient):
    x = snap(x, core_x0, 0.48)
    y = snap(y, core_y0, 0.42)
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")
    placed.append((inst, orient))


# tile cache, north-east: banks in rows, halves in columns, pins facing shared channels
# each tile channel holds about 3,000 nets that run along it and leave by its west mouth and the gap
# between the columns, so both are wider than the plan's minimum (80 um channels overflowed at global route)
tile_width = to_um(tiles[0].getMaster().getWidth())
tile_height = to_um(tiles[0].getMaster().getHeight())
tile_x0 = core_x1 - 2 * tile_width - TILE_GAP
tile_rows = []
top = core_y1 - HALO
for row in range(len(tiles) // 2):
    facing_up = row % 2 == 1
    bottom = top - tile_height
    tile_rows.append(bottom)
    for column in range(2):
        inst = tiles[2 * row + column]
        place(inst, tile_x0 + column * (tile_width + TILE_GAP), bottom, "MX" if facing_up else "R0")
    top = bottom - (TILE_CHANNEL if not facing_up else HALO)
tile_bottom = tile_rows[-1]

# line buffers, south-west: four in the west column, three beside, in facing pairs
line_width = to_um(lines[0].getMaster().getWidth())
line_height = to_um(lines[0].getMaster().getHeight())
second_x0 = core_x0 + line_width + LINE_GAP
pair_lower = [core_y0, core_y0 + 2 * line_height + LINE_CHANNEL + HALO]
slots = [
    (core_x0, pair_lower[1] + line_height + LINE_CHANNEL, "R0"),
    (core_x0, pair_lower[1], "MX"),
    (second_x0, pair_lower[1], "MX"),
    (core_x0, pair_lower[0] + line_height + LINE_CHANNEL, "R0"),
    (core_x0, pair_lower[0], "MX"),
    (second_x0, pair_lower[0] + line_height + LINE_CHANNEL, "R0"),
    (second_x0, pair_lower[0], "MX"),
]
for inst, (x, y, orient) in zip(lines, slots):
    place(inst, x, y, orient)

# keep-outs without rows, a halo on the sides without pins and a narrow strip at the pin edge and toward the north port rows
keep_outs = []
for inst, orient in placed:
    box = inst.getBBox()
    pin_side_down = orient == "R0"
    north_strip = to_um(core.yMax() - box.yMax()) <= HALO + 1.0
    below = KEEP_OUT if pin_side_down else HALO
    above = KEEP_OUT if not pin_side_down or north_strip else HALO
    keep_out = (max(core.xMin(), box.xMin() - to_dbu(HALO)),
                max(core.yMin(), box.yMin() - to_dbu(below)),
                min(core.xMax(), box.xMax() + to_dbu(HALO)),
                min(core.yMax(), box.yMax() + to_dbu(above)))
    odb.dbBlockage_create(block, *keep_out)
    keep_outs.append(keep_out)

for row in list(block.getRows()):
    row_box = row.getBBox()
    site = row.getSite()
    pitch = row.getSpacing()
    free = [(row_box.xMin(), row_box.xMax())]
    for x0, y0, x1, y1 in keep_outs:
        if y0 >= row_box.yMax() or y1 <= row_box.yMin():
            continue
        free = [piece for start, end in free
                for piece in ((start, min(end, x0)), (max(start, x1), end)) if piece[1] > piece[0]]
    if free == [(row_box.xMin(), row_box.xMax())]:
        continue
    name, orient = row.getName(), row.getOrient()
    odb.dbRow_destroy(row)
    for index, (start, end) in enumerate(free):
        start = row_box.xMin() + pitch * -(-(start - row_box.xMin()) // pitch)
        sites = (end - start) // pitch
        if sites * pitch >= to_dbu(HALO):
            odb.dbRow_create(block, f"{name}_{index}", site, start, row_box.yMin(), orient, "HORIZONTAL", sites, pitch)


# channels between facing pin edges
def pin_edge(inst, orient):
    box = inst.getBBox()
    return to_um(box.yMin()) if orient == "R0" else to_um(box.yMax())


channels = []
for inst, orient in placed:
    if orient != "MX":
        continue
    edge = pin_edge(inst, orient)
    x0, x1 = to_um(inst.getBBox().xMin()), to_um(inst.getBBox().xMax())
    width = TILE_CHANNEL if inst in tiles else LINE_CHANNEL
    facing = [other for other, other_orient in placed
              if other_orient == "R0" and abs(pin_edge(other, other_orient) - edge - width) < 1.0
              and to_um(other.getBBox().xMin()) < x1 and to_um(other.getBBox().xMax()) > x0]
    channels.append({"edge": edge, "x0": x0, "x1": x1, "rows": width - 2 * KEEP_OUT, "macros": [inst] + facing})

# neighbours on one pin edge share a channel
channels.sort(key=lambda channel: (channel["edge"], channel["x0"]))
merged = []
for channel in channels:
    last = merged[-1] if merged else None
    if last and abs(last["edge"] - channel["edge"]) < 1.0 and channel["x0"] - last["x1"] <= max(TILE_GAP, LINE_GAP) + 1.0:
        last["x1"] = channel["x1"]
        last["macros"].extend(channel["macros"])
    else:
        merged.append(channel)
channels = merged



# pins, north from west to east and west from south to north
def group_terms(groups):
    terms = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        for index, prefixes in enumerate(groups):
            if any(name == prefix or (prefix.endswith("_") and name.startswith(prefix)) or
                   name.startswith(prefix + "[") for prefix in prefixes):
                terms.setdefault(index, []).append(bterm)
                break
    return [sorted(terms.get(index, []), key=lambda t: bus_key(t.getName())) for index in range(len(groups))]


def lay_pins(groups, layer_name, start, end, vertical):
    layer = tech.getDB().getTech().findLayer(layer_name)
    width = layer.getWidth()
    length = max(to_dbu(1.0), int(layer.getArea() * dbu * dbu / width) + 1 if layer.getArea() else 0)
    gap = 4
    slots = sum(len(group) for group in groups) + gap * (len(groups) - 1)
    pitch = (end - start) / slots
    grid = 0.48 if vertical else 0.42
    slot = 0.5
    for group in groups:
        for bterm in group:
            where = to_dbu(snap(start + slot * pitch, 0.0, grid))
            bpin = odb.dbBPin_create(bterm)
            if vertical:
                odb.dbBox_create(bpin, layer, where - width // 2, die.yMax() - length, where + width // 2, die.yMax())
            else:
                odb.dbBox_create(bpin, layer, die.xMin(), where - width // 2, die.xMin() + length, where + width // 2)
            bpin.setPlacementStatus("FIRM")
            slot += 1
        slot += gap


west_column_top = max(to_um(inst.getBBox().yMax()) for inst in lines if to_um(inst.getBBox().xMin()) < second_x0 - 1)
lay_pins(group_terms(NORTH_GROUPS), "Metal2", core_x0, core_x1, True)
lay_pins(group_terms(WEST_GROUPS), "Metal3", west_column_top + HALO, core_y1 - HALO, False)

# regions, channels first, each unit's port registers left free beside their pins
ports = set()
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net and bterm.getName() not in DISTRIBUTED:
        for iterm in net.getITerms():
            ports.add(iterm.getInst().getName())


def wrapper(macro):
    return macro.getName().rsplit(".", 1)[0] + "."


assigned = {}
claims = {}
for index, channel in enumerate(channels):
    prefixes = [wrapper(macro) for macro in channel["macros"]]
    for inst in block.getInsts():
        if any(inst.getName().startswith(prefix) for prefix in prefixes) and not inst.getMaster().isBlock():
            assigned[inst.getName()] = index
    for macro in channel["macros"]:
        for iterm in macro.getITerms():
            net = iterm.getNet()
            if not net or not iterm.isInputSignal() or net.getSigType() != "SIGNAL":
                continue
            for driver in net.getITerms():
                if driver.isOutputSignal() and not driver.getInst().getMaster().isBlock():
                    claims.setdefault(driver.getInst().getName(), set()).add(index)
for name, owners in claims.items():
    if len(owners) == 1 and name not in assigned and name not in ports:
        assigned[name] = next(iter(owners))


# a region is a group of cells with its box and kind kept as a property, because the placers' own regions
# misjudge the free area and legalize for minutes here, and the flow spreads each group into its box itself
def make_region(name, x0, y0, x1, y1, insts, kind="INCLUSIVE"):
    group = odb.dbGroup_create(block, name)
    odb.dbStringProperty_create(group, "region", f"{kind} {to_dbu(x0)} {to_dbu(y0)} {to_dbu(x1)} {to_dbu(y1)}")
    for inst in insts:
        group.addInst(inst)
    print(f"region {name}: {x0:.1f} {y0:.1f} {x1:.1f} {y1:.1f}, {kind.lower()}, {len(insts)} cells")


members = {index: [] for index in range(len(channels))}
for inst in block.getInsts():
    if inst.getName() in assigned:
        members[assigned[inst.getName()]].append(inst)
for index, channel in enumerate(channels):
    y0 = channel["edge"] + KEEP_OUT
    make_region(f"channel_{index}", channel["x0"], y0, channel["x1"], y0 + channel["rows"], members[index], "EXCLUSIVE")

units = {name: [] for name in UNIT_GROUPS}
for inst in block.getInsts():
    name = inst.getName()
    if name in assigned or name in ports or inst.getMaster().isBlock():
        continue
    for group, prefixes in UNIT_GROUPS.items():
        if any(name.startswith(prefix + ".") for prefix in prefixes):
            units[group].append(inst)


def cell_area(insts):
    return sum(to_um(inst.getMaster().getWidth()) * to_um(inst.getMaster().getHeight()) for inst in insts)


# unit regions hold their cells at a density that leaves room for repair, and the rest of the core stays free
def rows_for(insts, width):
    return 3.78 * max(4, math.ceil(cell_area(insts) / UNIT_DENSITY / width / 3.78))


west_column_x1 = second_x0 - HALO
second_x1 = max(to_um(inst.getBBox().xMax()) for inst in lines)
register_y0 = west_column_top + HALO
register_y1 = register_y0 + rows_for(units["registers"], west_column_x1 - core_x0)
make_region("registers", core_x0, register_y0, west_column_x1, register_y1, units["registers"])
north_y1 = core_y1 - HALO
north_y0 = max(register_y1, north_y1 - rows_for(units["north_west"], tile_x0 - HALO - core_x0))
make_region("north_west", core_x0, north_y0, tile_x0 - HALO, north_y1, units["north_west"])
south_y1 = min(tile_bottom - HALO, core_y0 + rows_for(units["south_east"], core_x1 - second_x1 - HALO))
make_region("south_east", second_x1 + HALO, core_y0, core_x1, south_y1, units["south_east"])
free = [inst for inst in block.getInsts() if not inst.getGroup() and not inst.getMaster().isBlock()]
print(f"free cells: {len(free)}, {cell_area(free):.0f} um2")

design.writeDb(sys.argv[2])
