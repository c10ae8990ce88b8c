#!/usr/bin/env python3
"""Write the tile pin plan as a table, checked against the tile abstract."""

import argparse
import csv
import io
import re
import sys

EDGE_ORDER = {"north": 0, "south": 1, "west": 2, "east": 3}
COLUMNS = ["pin", "direction", "edge", "layer", "x_um", "y_um", "partner", "rule"]

# Pin centres are on a 1 nm grid
GRID_UM = 0.0005


def load_report(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            name, _, value = line.strip().partition(" ")
            figures[name] = value
    return figures


def load_lef_pins(path):
    with open(path) as stream:
        text = stream.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"pin plan: no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        use = re.search(r"\bUSE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shape = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        if not shape:
            sys.exit(f"pin plan: pin {name} in {path} has no shape")
        layer = shape.group(1)
        x0, y0, x1, y1 = (float(value) for value in shape.groups()[1:])
        pins[name] = (layer, (x0 + x1) / 2, (y0 + y1) / 2)
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="pin table of the tile floorplan")
    parser.add_argument("--report", required=True, help="tile floorplan report")
    parser.add_argument("--lef", required=True, help="abstract of the final tile")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    figures = load_report(args.report)
    width = float(figures["tile_width_um"])
    height = float(figures["tile_height_um"])
    with open(args.table) as stream:
        rows = list(csv.DictReader(stream))

    # The plan must be the final tile's, pin for pin
    (lef_width, lef_height), lef_pins = load_lef_pins(args.lef)
    faults = []
    if abs(lef_width - width) > GRID_UM or abs(lef_height - height) > GRID_UM:
        faults.append(f"abstract is {lef_width} x {lef_height} um, plan {width} x {height} um")
    planned = {row["pin"] for row in rows}
    for name in sorted(set(lef_pins) - planned):
        faults.append(f"{name} is in the abstract but not in the plan")
    for row in rows:
        if row["pin"] not in lef_pins:
            faults.append(f"{row['pin']} is in the plan but not in the abstract")
            continue
        layer, x, y = lef_pins[row["pin"]]
        if layer != row["layer"]:
            faults.append(f"{row['pin']} is on {layer} in the abstract, {row['layer']} in the plan")
        if abs(x - float(row["x_um"])) > GRID_UM or abs(y - float(row["y_um"])) > GRID_UM:
            faults.append(f"{row['pin']} is at ({x:.3f}, {y:.3f}) in the abstract, "
                          f"({row['x_um']}, {row['y_um']}) in the plan")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(f"pin plan: FAIL (pins that differ from the abstract: {len(faults)})")

    def position(row):
        along = "x_um" if row["edge"] in ("north", "south") else "y_um"
        return (EDGE_ORDER[row["edge"]], float(row[along]), row["pin"])

    text = io.StringIO()
    text.write(f"# stc_tile pin plan, master {width:.3f} x {height:.3f} um, pin centres in um from its lower "
               f"left corner. Written by flow/handoff/pin_plan_table.py (make handoff) from the tile "
               f"floorplan's pin table, checked against the final abstract.\n")
    writer = csv.DictWriter(text, fieldnames=COLUMNS, lineterminator="\n")
    writer.writeheader()
    for row in sorted(rows, key=position):
        writer.writerow({column: row[column] for column in COLUMNS})
    with open(args.out, "w") as stream:
        stream.write(text.getvalue())
    print(f"pin plan: PASS ({len(rows)} pins, each where the abstract has it)")


if __name__ == "__main__":
    main()
