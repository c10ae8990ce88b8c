# Bad inputs for the floorplan target check, run with openroad -python
import sys

import odb

level, fault, source, target = sys.argv[1:5]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]


def move(inst, x, y):
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")


if fault == "pin_off_track":
    # Move pix_in[0] half a track, off the mirror rule
    term = block.findBTerm("pix_in[0]")
    for pin in term.getBPins():
        for box in pin.getBoxes():
            layer = box.getTechLayer()
            rect = odb.Rect(box.xMin() + 24, box.yMin(), box.xMax() + 24, box.yMax())
        odb.dbBox.destroy(pin.getBoxes()[0])
        odb.dbBox_create(pin, layer, rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
elif fault == "tile_turned":
    # Turn one south-row tile to the north row's orientation
    for inst in block.getInsts():
        if inst.getMaster().getName() == "stc_tile" and inst.getOrient() == "MY":
            inst.setPlacementStatus("PLACED")
            inst.setOrient("R0")
            inst.setPlacementStatus("FIRM")
            break
elif fault == "spare_input_floating":
    # Take the spare flop of the first set off its tie net
    inst = block.findInst("spare_000_sdfhx1_0")
    pin = inst.findITerm("D")
    net = pin.getNet()
    inst.setDoNotTouch(False)
    net.setDoNotTouch(False)
    pin.disconnect()
    net.setDoNotTouch(True)
    inst.setDoNotTouch(True)
elif fault == "spare_on_chain":
    # The first spare flop spliced into a chain ahead of a chain flop
    spare = block.findInst("spare_000_sdfhx1_0")
    chain_flop = next(inst for inst in block.getInsts()
                      if inst.getMaster().getName().startswith("SDFH") and not inst.getName().startswith("spare_")
                      and inst.findITerm("SI").getNet() is not None
                      and any(other.getMTerm().getName() == "QN" for other in inst.findITerm("SI").getNet().getITerms()))
    feed = chain_flop.findITerm("SI").getNet()
    spare.setDoNotTouch(False)
    spare.findITerm("SI").getNet().setDoNotTouch(False)
    spare.findITerm("SI").disconnect()
    spare.findITerm("SI").connect(feed)
    chain_flop.findITerm("SI").disconnect()
    splice = odb.dbNet_create(block, "spare_splice")
    spare.findITerm("QN").connect(splice)
    chain_flop.findITerm("SI").connect(splice)
elif fault == "spare_sets_moved":
    # Every set of the tile to the core's south-west corner
    core = block.getCoreArea()
    for inst in spares:
        move(inst, core.xMin(), core.yMin())
elif fault == "spare_set_moved":
    # The top's set in the middle of the north strip to the far end of the south strip
    core = block.getCoreArea()
    middle = (core.xMin() + core.xMax()) / 2
    north = [inst for inst in spares if inst.getName().endswith("_tie_lo") and inst.getBBox().yMin() > core.yMax() / 2]
    if not north:
        print(f"no spare set in the north strip of {source}")
        sys.exit(1)
    chosen = min(north, key=lambda inst: abs(inst.getBBox().xMin() - middle))
    prefix = chosen.getName()[: -len("tie_lo")]
    for inst in spares:
        if inst.getName().startswith(prefix):
            move(inst, core.xMin(), core.yMin())
    print(f"moved set {prefix[:-1]}")
else:
    print(f"unknown fault {fault}")
    sys.exit(1)

odb.write_db(database, target)
