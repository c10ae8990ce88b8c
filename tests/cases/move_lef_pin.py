#!/usr/bin/env python3
"""Copy an abstract with one pin moved along x, as a bad input for the pin plan table."""

import re
import sys


def main():
    source, output, pin, dx_um = sys.argv[1:5]
    dx = float(dx_um)
    with open(source) as stream:
        text = stream.read()

    block = re.search(r"^\s*PIN\s+" + re.escape(pin) + r"\n.*?^\s*END\s+" + re.escape(pin) + r"\s*$", text, re.M | re.S)
    if not block:
        sys.exit(f"move_lef_pin: no pin {pin} in {source}")

    def move(rect):
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        return f"RECT  {x0 + dx:.3f} {y0:.3f} {x1 + dx:.3f} {y1:.3f} ;"

    moved = re.sub(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", move, block.group(0))
    with open(output, "w") as stream:
        stream.write(text[:block.start()] + moved + text[block.end():])
    print(f"move_lef_pin: {pin} moved by {dx:g} um in {output}")


if __name__ == "__main__":
    main()
