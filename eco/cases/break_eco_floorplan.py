# Bad inputs of the floorplan check on the ECO's top, run with openroad -python
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))),
                                "flow", "checks"))
from used_spares import read_used_spares  # noqa: E402

fault, source, used_list, target = sys.argv[1:5]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
used = read_used_spares(used_list)
lock = next(name for name, entry in used.items() if entry["gate"] == "lock_flop")
lock_set = lock.split("_")[1]

if fault == "driven_spare":
    # An unused gate of the lock flop's set with its first input on the lock
    spare = next(inst for inst in sorted(block.getInsts(), key=lambda inst: inst.getName())
                 if inst.getName().startswith(f"spare_{lock_set}_") and inst.getName() not in used
                 and not inst.getMaster().isSequential() and not inst.getMaster().getName().startswith("TIE"))
    pin = next(iterm for iterm in spare.getITerms() if iterm.isInputSignal())
    lock_output = block.findInst(lock).findITerm("QN").getNet()
    tie = pin.getNet()
    spare.setDoNotTouch(False)
    tie.setDoNotTouch(False)
    pin.disconnect()
    pin.connect(lock_output)
    tie.setDoNotTouch(True)
    spare.setDoNotTouch(True)
    print(f"connected {spare.getName()}/{pin.getMTerm().getName()} to {lock_output.getName()}")
elif fault == "used_touchable":
    # The first used gate left without dont_touch after the rewiring
    name = sorted(name for name in used if name != lock)[0]
    block.findInst(name).setDoNotTouch(False)
    print(f"cleared dont_touch on {name}")
else:
    print(f"unknown fault {fault}")
    sys.exit(1)

odb.write_db(database, target)
