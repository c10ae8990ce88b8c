#!/usr/bin/env python3
"""Copy a timing view with one arc's delays moved, as a bad input for the view check."""

import re
import sys


def main():
    source, output, pin, arc_type, table, delta_ps = sys.argv[1:7]
    delta = float(delta_ps)
    with open(source) as stream:
        text = stream.read()

    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"shift_liberty_arc: no pin {pin} in {source}")
    end = text.find("pin(", start + 1)
    end = len(text) if end < 0 else end
    arc = text.find(f"timing_type : {arc_type};", start, end)
    if arc < 0:
        sys.exit(f"shift_liberty_arc: pin {pin} has no {arc_type} arc")
    values = re.compile(table + r'\(\w+\) \{.*?values\("([^"]*)"\)', re.S).search(text, arc, end)
    if not values:
        sys.exit(f"shift_liberty_arc: the {arc_type} arc of {pin} has no {table}")

    moved = ",".join(f"{float(value) + delta:.5f}" for value in values.group(1).split(","))
    text = text[:values.start(1)] + moved + text[values.end(1):]
    with open(output, "w") as stream:
        stream.write(text)
    print(f"shift_liberty_arc: {pin} {arc_type} {table} moved by {delta:g} ps in {output}")


if __name__ == "__main__":
    main()
