import os
import re
import sys

import odb
from openroad import Design, Tech

UTILIZATION = 0.53
PLACED_UTILIZATION = (0.53, 0.65)
ASPECT = 1.5
HALO = 40.0
KEEP_OUT = 10.0
CHAINS = 8
UNIT_STRAY = 0.02
CHANNEL_STRANGERS = 0.02
NORTH_ORDER = ["pix_", "axi_wr_", "clk|rst_n", "axi_rd_", "res_"]
WEST = ["pclk", "presetn", "apb_", "irq", "test_mode", "scan_en", "scan_in", "scan_out"]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def um(value):
    return value / dbu


def area(inst):
    return um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())


# the flow's own settings
floorplan_tcl = open("flow/floorplan.tcl").read()
match = re.search(r"set utilization ([0-9.]+)", floorplan_tcl)
check(match and abs(float(match.group(1)) - UTILIZATION) < 1e-6, "flow/floorplan.tcl does not start from 53% utilization")
layers = set()
for script in ("flow/place.tcl", "flow/place_repair.tcl"):
    for low, high in re.findall(r"set_routing_layers -signal (\w+)-(\w+)", open(script).read()):
        layers.add((low, high))
check(layers, "no set_routing_layers -signal in the placement stages")
for low, high in layers:
    check(low in SIGNAL_LAYERS and high == "Metal5", f"signal layers {low}-{high} are not within Metal1 to Metal5")

# outline and utilization
width, height = um(core.dx()), um(core.dy())
check(abs(width / height - ASPECT) < 0.01, f"core {width:.1f} x {height:.1f} is not 3:2")
check(um(die.dx()) > um(die.dy()), "the long edge is not north")
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]
utilization = (sum(area(inst) for inst in cells) + sum(area(inst) for inst in macros)) / (width * height)
low, high = PLACED_UTILIZATION
check(low <= utilization <= high, f"utilization {100 * utilization:.1f}% outside {100 * low:.0f}% to {100 * high:.0f}%")

# fifteen macros in facing pairs, R0 above and MX below, with their keep-outs
check(len(macros) == 15, f"{len(macros)} macros, not 15")
blockages = [blockage.getBBox() for blockage in block.getBlockages()]
for inst in macros:
    orient = inst.getOrient()
    check(orient in ("R0", "MX"), f"{inst.getName()} is {orient}, not R0 or MX")
    box = inst.getBBox()
    pins_down = orient == "R0"
    want = (max(core.xMin(), box.xMin() - int(HALO * dbu)),
            max(core.yMin(), box.yMin() - int((KEEP_OUT if pins_down else HALO) * dbu)),
            min(core.xMax(), box.xMax() + int(HALO * dbu)),
            min(core.yMax(), box.yMax() + int((KEEP_OUT if not pins_down or um(core.yMax() - box.yMax()) <= HALO + 1 else HALO) * dbu)))
    covered = any(b.xMin() <= want[0] and b.yMin() <= want[1] and b.xMax() >= want[2] and b.yMax() >= want[3] for b in blockages)
    check(covered, f"{inst.getName()} has no keep-out of {HALO:.0f} um (pin edge {KEEP_OUT:.0f} um)")
    facing = [other for other in macros if other is not inst and other.getOrient() != orient and
              abs((other.getBBox().yMax() if pins_down else other.getBBox().yMin()) -
                  (box.yMin() if pins_down else box.yMax())) <= int((2 * KEEP_OUT + 60.0 + 1.0) * dbu) and
              other.getBBox().xMin() < box.xMax() and other.getBBox().xMax() > box.xMin()]
    check(facing or not pins_down, f"{inst.getName()} faces no macro across its channel")
tiles = sorted((inst for inst in macros if "256x32" in inst.getMaster().getName()), key=lambda inst: inst.getName())
for inst in tiles:
    bank = re.search(r"bank(\d+)_(low|high)", inst.getName())
    if not bank:
        check(False, f"{inst.getName()} is not a bank half")
        continue
    check(inst.getOrient() == ("R0" if int(bank.group(1)) % 2 == 0 else "MX"),
          f"{inst.getName()} should be {'R0' if int(bank.group(1)) % 2 == 0 else 'MX'}")
    box = inst.getBBox()
    check(um((box.xMin() + box.xMax()) / 2 - core.xMin()) > width / 2 and um((box.yMin() + box.yMax()) / 2 - core.yMin()) > height / 2,
          f"{inst.getName()} is not in the north-east")
for inst in macros:
    if "512x32" in inst.getMaster().getName():
        box = inst.getBBox()
        check(um((box.xMin() + box.xMax()) / 2 - core.xMin()) < width / 2 and um((box.yMin() + box.yMax()) / 2 - core.yMin()) < 0.6 * height,
              f"{inst.getName()} is not in the south-west")

# no cell under a macro's keep-out
for inst in cells:
    x, y = inst.getLocation()
    for macro in macros:
        box = macro.getBBox()
        if box.xMin() - int(KEEP_OUT * dbu) < x < box.xMax() + int(KEEP_OUT * dbu) and \
                box.yMin() - int(KEEP_OUT * dbu) < y < box.yMax() + int(KEEP_OUT * dbu):
            check(False, f"{inst.getName()} lies inside the keep-out of {macro.getName()}")
            break


# the units' cells lie in their regions, and the channels hold little but their own logic
regions = {}
for group in block.getGroups():
    kind, *box = odb.dbStringProperty_find(group, "region").getValue().split()
    regions[group.getName()] = (kind, [int(value) for value in box], {inst.getName() for inst in group.getInsts()})
for name in ("registers", "north_west", "south_east"):
    check(name in regions, f"no region {name}")
check(sum(name.startswith("channel_") for name in regions) == 4, "not four channel regions")
for name, (kind, (x0, y0, x1, y1), members) in regions.items():
    check(members, f"region {name} holds no cells")
    inside = {inst.getName() for inst in cells if x0 <= inst.getLocation()[0] < x1 and y0 <= inst.getLocation()[1] < y1}
    away = len(members - inside)
    check(away <= UNIT_STRAY * len(members), f"{away} of {len(members)} cells of {name} lie outside it")
    if kind == "EXCLUSIVE":
        strangers = len(inside - members)
        check(strangers <= CHANNEL_STRANGERS * len(members), f"{strangers} other cells lie in {name}")


# pin sides and the north order
def pin_box(bterm):
    pins = list(bterm.getBPins())
    return pins[0].getBBox() if pins else None


north = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    box = pin_box(bterm)
    if box is None:
        check(False, f"pin {name} is not placed")
        continue
    layer = bterm.getBPins()[0].getBoxes()[0].getTechLayer().getName()
    check(layer in SIGNAL_LAYERS, f"pin {name} on {layer}")
    west = any(name == prefix or name.startswith(prefix + "[") or (prefix.endswith("_") and name.startswith(prefix)) for prefix in WEST)
    if west:
        check(box.xMin() == die.xMin(), f"pin {name} is not on the west edge")
        continue
    check(box.yMax() == die.yMax(), f"pin {name} is not on the north edge")
    for index, pattern in enumerate(NORTH_ORDER):
        if re.match(rf"({pattern})", name):
            north.setdefault(index, []).append(box.xMin())
            break
for index in range(len(NORTH_ORDER) - 1):
    if index in north and index + 1 in north:
        check(max(north[index]) < min(north[index + 1]),
              f"north pins {NORTH_ORDER[index]} are not west of {NORTH_ORDER[index + 1]}")

# every flop a scan flop, in eight balanced chains from scan_in to the scan_out gates
plain = [inst.getName() for inst in cells if re.match(r"sg13g2_dfrbp", inst.getMaster().getName())]
check(not plain, f"{len(plain)} flops are not scan flops, e.g. {plain[:3]}")
scan = [inst for inst in cells if inst.getMaster().getName().startswith("sg13g2_sdf")]


def loads(net, pin_names):
    return [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() in pin_names and iterm.isInputSignal()]


def through_buffers(net):
    nets = [net]
    found = []
    while nets:
        current = nets.pop()
        for iterm in current.getITerms():
            cell = iterm.getInst()
            if iterm.isInputSignal() and cell.getMaster().getName().startswith("sg13g2_buf"):
                out = cell.findITerm("X").getNet()
                if out:
                    nets.append(out)
            elif iterm.isInputSignal():
                found.append(iterm)
    return found


lengths = []
for index in range(CHAINS):
    port = block.findBTerm(f"scan_in[{index}]")
    net = port.getNet() if port else None
    if net is None:
        check(False, f"scan_in[{index}] is not connected")
        continue
    seen = set()
    count = 0
    step = [iterm for iterm in through_buffers(net) if iterm.getMTerm().getName() in ("SCD", "D")]
    while len(step) == 1 and step[0].getInst().getName() not in seen:
        cell = step[0].getInst()
        seen.add(cell.getName())
        if cell.getMaster().getName().startswith("sg13g2_sdf"):
            count += 1
        elif not cell.getMaster().getName().startswith("sg13g2_dllrq"):
            break
        out = cell.findITerm("Q").getNet()
        step = [iterm for iterm in through_buffers(out) if iterm.getMTerm().getName() == "SCD" or
                (iterm.getMTerm().getName() in ("D", "B") and (iterm.getInst().getMaster().getName().startswith("sg13g2_dllrq") or
                                                              iterm.getInst().getName().startswith("u_scan_out.")))]
        if len(step) == 1 and step[0].getInst().getName().startswith("u_scan_out."):
            lengths.append(count)
            break
    else:
        check(False, f"chain {index} does not run from scan_in[{index}] to a scan_out gate")
if len(lengths) == CHAINS:
    check(max(lengths) - min(lengths) <= 1, f"chains are not balanced: {lengths}")
    check(sum(lengths) == len(scan), f"chains hold {sum(lengths)} of {len(scan)} scan flops")
else:
    check(False, f"{len(lengths)} of {CHAINS} chains are complete")

print(f"utilization {100 * utilization:.1f}%, core {width:.1f} x {height:.1f} um, {len(macros)} macros, "
      f"{len(scan)} scan flops in chains of {lengths}")
for message in failures:
    print(f"FAIL {message}")
print("floorplan check " + ("failed" if failures else "passed"), flush=True)
# openroad's python reports any SystemExit as an error, so the status leaves through os._exit
os._exit(1 if failures else 0)
