#!/usr/bin/env python3
"""Registers whose next-state cone the patch changes, from two synthesized netlists.

Each register's cone is traced back from its D pin through the logic to
registers and ports. A register is listed when it is new, or when its cone
reads other registers or ports than before, or holds another count of gates.
"""

import argparse
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = ("DFF", "SDF", "ICG")


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    start = text.find(");", text.find("module"))
    if start < 0:
        sys.exit(f"cones: {path} holds no module")
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w\[\].$]*)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text, start + 2):
        master, name, connections = match.groups()
        if master in ("wire", "input", "output", "assign", "endmodule"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", connections):
            pins[pin.group(1)] = pin.group(2).strip()
        cells[name.strip().lstrip("\\")] = (master, pins)
    if not cells:
        sys.exit(f"cones: no cells read from {path}")
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
    return cells, drivers


def cone(cells, drivers, register):
    master, pins = cells[register]
    sources = set()
    gates = set()
    stack = [pins["D"]] if "D" in pins else []
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            sources.add(net.lstrip("\\"))
            continue
        driver_master, driver_pins = cells[driver]
        if driver_master.startswith(SEQUENTIAL):
            sources.add(driver)
            continue
        gates.add(driver)
        stack.extend(net for pin, net in driver_pins.items() if pin not in OUTPUTS)
    return sources, len(gates)


def registers(cells):
    return sorted(name for name, (master, _) in cells.items() if master.startswith(("DFF", "SDF")))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--prefix", default="u_parser.", help="registers to compare")
    arguments = parser.parse_args()

    before_cells, before_drivers = read_netlist(arguments.before)
    after_cells, after_drivers = read_netlist(arguments.after)
    changed = 0
    restructured = []
    print("# register, gates before, gates after, sources added, sources removed")
    for register in registers(after_cells):
        if not register.startswith(arguments.prefix):
            continue
        after_sources, after_gates = cone(after_cells, after_drivers, register)
        if register not in before_cells:
            print(f"{register} new {after_gates} +{' +'.join(sorted(after_sources))}")
            changed += 1
            continue
        before_sources, before_gates = cone(before_cells, before_drivers, register)
        if before_sources == after_sources:
            if before_gates != after_gates:
                restructured.append(register)
            continue
        added = " ".join("+" + name for name in sorted(after_sources - before_sources))
        removed = " ".join("-" + name for name in sorted(before_sources - after_sources))
        print(f"{register} {before_gates} {after_gates} {added} {removed}".rstrip())
        changed += 1
    print(f"cones: {changed} registers read other sources, {len(restructured)} more only mapped otherwise:")
    for register in restructured:
        print(f"  {register}")


if __name__ == "__main__":
    main()
