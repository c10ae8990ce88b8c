# Outline and pin locations of a routed level by port group, run with openroad -python
import argparse
import os
import re
import sys

import odb


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def load(path):
    if not os.path.isfile(path):
        fail(f"database {path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"database {path} has no block")
    return chip.getBlock()


def split_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def edge_of(die, box):
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    return None


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def span(values):
    low, high = min(values), max(values)
    return f"{low:.3f}" if low == high else f"{low:.3f} to {high:.3f}"


def bit_order(pins):
    """Whether a bus runs in bit order along its edge, and from which end."""
    bits = sorted((pin["bit"], pin["along"]) for pin in pins if pin["bit"] is not None)
    if len(bits) < 2:
        return ""
    steps = [second[1] - first[1] for first, second in zip(bits, bits[1:])]
    if all(step > 0 for step in steps):
        return "bit 0 low"
    if all(step < 0 for step in steps):
        return "bit 0 high"
    return "by lanes"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--lanes", nargs="*", default=[], metavar="BUS=WIDTH",
                        help="buses to list lane by lane, such as s_axis_tdata=60")
    args = parser.parse_args()

    block = load(args.database)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    def micron(value):
        return value / dbu

    print(f"pins of {args.database}")
    print()
    print(f"outline: {micron(die.dx()):.3f} x {micron(die.dy()):.3f} um, "
          f"origin ({micron(die.xMin()):.3f}, {micron(die.yMin()):.3f})")
    print()

    # Signal pins by group
    groups = {}
    supplies = []
    for term in block.getBTerms():
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if not boxes:
            fail(f"pin {term.getName()} has no shape")
        if term.getSigType() in ("POWER", "GROUND"):
            supplies.append((term, boxes))
            continue
        if len(boxes) != 1:
            fail(f"pin {term.getName()} has {len(boxes)} shapes")
        box = boxes[0]
        edge = edge_of(die, box)
        if edge is None:
            fail(f"pin {term.getName()} is not on an edge of the outline")
        along = (box.xMin() + box.xMax()) / 2 if edge in ("north", "south") else (box.yMin() + box.yMax()) / 2
        base, bit = split_bit(term.getName())
        groups.setdefault(base, []).append({
            "bit": bit, "edge": edge, "layer": box.getTechLayer().getName(),
            "along": micron(along), "direction": term.getIoType().lower(),
        })

    rows = []
    for base, pins in sorted(groups.items(), key=lambda item: (item[1][0]["edge"], min(p["along"] for p in item[1]))):
        edges = sorted({pin["edge"] for pin in pins})
        layers = sorted({pin["layer"] for pin in pins})
        directions = sorted({pin["direction"] for pin in pins})
        rows.append([f"``{base}``", "/".join(directions), len(pins), "/".join(edges), "/".join(layers),
                     span([pin["along"] for pin in pins]), bit_order(pins)])
    print("signal pins (position: pin centre along the edge, x on north and south, y on east and west, um)")
    print()
    print(table(["pins", "direction", "bits", "edge", "layer", "position (um)", "order"], rows))
    print()

    # Buses lane by lane
    for request in args.lanes:
        base, _, width = request.partition("=")
        if base not in groups or not width.isdigit():
            fail(f"no bus {base} to list by lanes of {width}")
        width = int(width)
        if any(pin["bit"] is None for pin in groups[base]):
            fail(f"{base} is not a bus")
        lanes = {}
        for pin in groups[base]:
            lanes.setdefault(pin["bit"] // width, []).append(pin)
        rows = [[lane, f"{lane * width + width - 1}:{lane * width}", "/".join(sorted({p['edge'] for p in pins})),
                 span([p["along"] for p in pins]), bit_order(pins)] for lane, pins in sorted(lanes.items())]
        print(f"``{base}`` by lanes of {width} bits")
        print()
        print(table(["lane", "bits", "edge", "position (um)", "order"], rows))
        print()

    # Supply pins
    if not supplies:
        fail("no supply pins")
    rows = []
    for term, boxes in sorted(supplies, key=lambda item: item[0].getName()):
        if any(box.getDX() >= box.getDY() for box in boxes):
            fail(f"supply pin {term.getName()} has a shape that is not a vertical strap")
        layers = sorted({box.getTechLayer().getName() for box in boxes})
        centres = sorted(micron((box.xMin() + box.xMax()) / 2) for box in boxes)
        pitches = sorted({round(second - first, 3) for first, second in zip(centres, centres[1:])})
        widths = sorted({round(micron(box.getDX()), 3) for box in boxes})
        lows = {round(micron(box.yMin()), 3) for box in boxes}
        highs = {round(micron(box.yMax()), 3) for box in boxes}
        rows.append([term.getName(), "/".join(layers), len(boxes), span(centres),
                     "/".join(f"{pitch:.3f}" for pitch in pitches), "/".join(f"{width:.3f}" for width in widths),
                     f"{min(lows):.3f} to {max(highs):.3f}"])
    print("supply pins, vertical straps (x of their centres, um)")
    print()
    print(table(["net", "layer", "straps", "x (um)", "pitch (um)", "width (um)", "y (um)"], rows))


main()
