# Deliberately broken copies of the ECO's netlist for the scan shift and reset checks
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))),
                                "flow", "checks"))
from used_spares import read_used_spares  # noqa: E402

FAULTS = ("unlisted_spare", "lock_si_cut", "lock_without_reset")
INSTANCE = re.compile(r"^ (\w+) (\\\S+|\S+)\s+\((.*?)\);$", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

fault, source, used_list, target = sys.argv[1:5]
if fault not in FAULTS:
    sys.exit(f"fault must be one of {', '.join(FAULTS)}")
text = open(source).read()
used = read_used_spares(used_list)
cells = {}
for match in INSTANCE.finditer(text):
    cells[match.group(2)] = (match, {pin: net.strip() for pin, net in PIN.findall(match.group(3))})


def gate(role):
    names = [name for name, entry in used.items() if entry["gate"] == role]
    if len(names) != 1 or names[0] not in cells:
        sys.exit(f"no used spare for {role} in {source}")
    return names[0]


def with_pin(name, pin, net):
    match, _ = cells[name]
    block, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", match.group(0), count=1)
    if count != 1:
        sys.exit(f"{name} has no pin {pin} in {source}")
    return block


def replace(blocks):
    """Text with whole instance blocks replaced, by name"""
    pieces = []
    end = 0
    for name in sorted(blocks, key=lambda name: cells[name][0].start()):
        match, _ = cells[name]
        pieces += [text[end:match.start()], blocks[name]]
        end = match.end()
    return "".join(pieces) + text[end:]


lock = gate("lock_flop")
if fault == "unlisted_spare":
    # An unused spare flop spliced into the chain between the lock flop and
    # its successor
    lock_output = cells[lock][1]["QN"]
    successor = next(name for name, (_, pins) in cells.items() if pins.get("SI") == lock_output)
    spare = next(name for name, (match, _) in cells.items()
                 if name.startswith("spare_") and name not in used and match.group(1).startswith("SDF"))
    block = with_pin(spare, "SI", lock_output)
    block = block.replace(");", ",\n    .QN(spare_splice));", 1) if ".QN(" not in block else \
        with_pin(spare, "QN", "spare_splice")
    text = replace({spare: block, successor: with_pin(successor, "SI", "spare_splice")})
    text = text.replace("\n wire ", "\n wire spare_splice;\n wire ", 1)
    print(f"spliced {spare} between {lock} and {successor}")
elif fault == "lock_si_cut":
    # The lock flop's scan input tied low, so the chain breaks ahead of it
    text = replace({lock: with_pin(lock, "SI", "1'b0")})
    print(f"tied {lock}/SI low")
else:
    # The lock's reset term held high, so the lock keeps its unknown start
    # through reset
    next_gate = gate("next")
    text = replace({next_gate: with_pin(next_gate, "A2", "1'b1")})
    print(f"tied {next_gate}/A2 high")

open(target, "w").write(text)
