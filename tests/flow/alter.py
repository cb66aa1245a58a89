import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
change = sys.argv[3]

if change == "orientation":
    macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getOrient() == "R0")
    macro.setPlacementStatus("PLACED")
    macro.setOrient("MX")
    macro.setPlacementStatus("FIRM")
elif change == "pin_order":
    bterm = block.findBTerm("pix_tvalid")
    pin = bterm.getBPins()[0]
    box = pin.getBoxes()[0]
    layer, width, height = box.getTechLayer(), box.getDX(), box.getDY()
    odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(bterm)
    east = block.getDieArea().xMax() - 10 * block.getDbUnitsPerMicron()
    odb.dbBox_create(pin, layer, east, block.getDieArea().yMax() - height, east + width, block.getDieArea().yMax())
    pin.setPlacementStatus("FIRM")
elif change == "keep_out":
    odb.dbBlockage_destroy(next(iter(block.getBlockages())))
elif change == "scan":
    flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf"))
    flop.findITerm("SCD").disconnect()
else:
    raise SystemExit(f"unknown change {change}")
design.writeDb(sys.argv[2])
