# Deliberately broken netlist copies for the scan shift check, which must fail on each
import re
import sys

FAULTS = ("si", "se", "port", "spare")
INSTANCE = re.compile(r"^ (SDF\w+) (\\\S+|\S+)\s+\((.*?)\);$", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

fault, source, target = sys.argv[1:4]
if fault not in FAULTS:
    sys.exit(f"fault must be one of {', '.join(FAULTS)}")
text = open(source).read()
flops = []
spares = []
for match in INSTANCE.finditer(text):
    pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
    (spares if match.group(2).startswith("spare_") else flops).append((match, pins))
if not flops:
    sys.exit(f"no scan flops in {source}")


def replace_pin(match, pin, net):
    block = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", match.group(0), count=1)
    return text[:match.start()] + block + text[match.end():]


if fault == "si":
    # Skip one flop: its successor takes the skipped flop's scan input, so the
    # chain forks there and the skipped flop's output leads nowhere.
    by_output = {pins["QN"]: pins for _, pins in flops}
    match, pins = next((match, pins) for match, pins in flops[len(flops) // 2:] if pins["SI"] in by_output)
    text = replace_pin(match, "SI", by_output[pins["SI"]]["SI"])
elif fault == "se":
    # One flop with its scan enable tied low, which the trace cannot see
    match, _ = flops[len(flops) // 2]
    text = replace_pin(match, "SE", "1'b0")
elif fault == "spare":
    # The first spare flop spliced into a chain ahead of a flop in the middle
    if not spares:
        sys.exit(f"no spare flops in {source}")
    by_output = {pins["QN"]: pins for _, pins in flops}
    match, pins = next((match, pins) for match, pins in flops[len(flops) // 2:] if pins["SI"] in by_output)
    spare, _ = spares[0]
    block = re.sub(r"\.SI\([^()]*\)", f".SI({pins['SI']})", spare.group(0), count=1)
    block = block.replace(");", ",\n    .QN(spare_splice));", 1) if block.endswith(");") else block
    spliced = re.sub(r"\.SI\([^()]*\)", ".SI(spare_splice)", match.group(0), count=1)
    first, second = sorted([(match, spliced), (spare, block)], key=lambda item: item[0].start())
    text = (text[:first[0].start()] + first[1] + text[first[0].end():second[0].start()] + second[1]
            + text[second[0].end():])
    text = text.replace("\n wire ", "\n wire spare_splice;\n wire ", 1)
else:
    # The first tile's two scan inputs swapped at the top
    text, count = re.subn(r"\.scan_in\(\{([^,{}]+),\s*([^,{}]+)\}\)", r".scan_in({\2, \1})", text, count=1)
    if count != 1:
        sys.exit(f"no tile scan_in connection in {source}")

open(target, "w").write(text)
