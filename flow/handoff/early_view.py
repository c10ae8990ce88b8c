#!/usr/bin/env python3
"""Write a level's early timing view from its late view and its earliest port timing."""

import argparse
import csv
import os
import re
import sys

MOVED_TYPES = ("rising_edge", "falling_edge", "combinational")
DELAY_TABLES = ("cell_rise", "cell_fall")

OPEN = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')
VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);\s*)$')
LIBRARY = re.compile(r'^library\s*\(\s*(\w+)\s*\)\s*\{\s*$')


def timing_groups(lines):
    """Each timing group of the view: its pin, attributes and the line of each table's values."""
    stack = []
    groups = []
    for number, line in enumerate(lines):
        opened = OPEN.match(line)
        if opened:
            kind, argument = opened.groups()
            stack.append((kind, argument))
            if kind == "timing":
                pins = [argument for kind, argument in stack if kind == "pin"]
                if not pins:
                    raise ValueError(f"line {number + 1}: a timing group outside a pin")
                groups.append({"pin": pins[-1], "attributes": {}, "tables": {}})
            continue
        if "{" in line:
            raise ValueError(f"line {number + 1}: a group that the view's writer does not write")
        if line.strip() == "}":
            if not stack:
                raise ValueError(f"line {number + 1}: a closing brace without a group")
            stack.pop()
            continue
        inside = [kind for kind, argument in stack]
        if "timing" not in inside:
            continue
        group = groups[-1]
        if stack[-1][0] == "timing":
            attribute = ATTRIBUTE.match(line)
            if attribute:
                group["attributes"][attribute.group(1)] = attribute.group(2)
        elif VALUES.match(line):
            table = stack[-1][0]
            if table in group["tables"]:
                raise ValueError(f"line {number + 1}: {table} twice in one timing group of {group['pin']}")
            group["tables"][table] = number
    if stack:
        raise ValueError("the view ends inside a group")
    return groups


def values_of(line):
    return [float(value) for value in VALUES.match(line).group(2).split(",")]


def with_values(line, values):
    match = VALUES.match(line)
    return match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)


def load_timing(path):
    timing = {}
    with open(path, newline="") as stream:
        rows = csv.DictReader(stream)
        if rows.fieldnames != ["pin", "related", "timing_type", "table", "earliest_ps", "latest_ps"]:
            raise ValueError(f"columns {rows.fieldnames} are not those of flow/handoff/early_model.tcl")
        for row in rows:
            key = (row["pin"], row["related"], row["timing_type"], row["table"])
            if key in timing:
                raise ValueError(f"{' '.join(key)} measured twice")
            timing[key] = (float(row["earliest_ps"]), float(row["latest_ps"]))
    if not timing:
        raise ValueError("no measured arcs")
    return timing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("late", help="late view written in the session that measured the timing")
    parser.add_argument("timing", help="earliest and latest port timing, from flow/handoff/early_model.tcl")
    parser.add_argument("--library", required=True, help="library name of the early view")
    parser.add_argument("--handoff-late", required=True,
                        help="hand-off late view, which must equal the session's after its first comment line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.late) as stream:
            text = stream.read()
        with open(args.handoff_late) as stream:
            handoff_text = stream.read()
        timing = load_timing(args.timing)
        lines = text.split("\n")
        groups = timing_groups(lines)
    except (OSError, ValueError) as error:
        sys.exit(f"early view: can't read an input: {error}")

    # The early view pairs with the hand-off's late view only if the session
    # timed the same level.
    if handoff_text.split("\n", 1)[-1] != text:
        sys.exit(f"early view: the session's late view differs from {args.handoff_late}")

    headers = [number for number, line in enumerate(lines) if LIBRARY.match(line)]
    if len(headers) != 1:
        sys.exit(f"early view: {len(headers)} library headers in {args.late}")
    lines[headers[0]] = f"library ({args.library}) {{"

    faults = []
    used = set()
    earliest_clock_tree = {}
    for group in groups:
        if group["attributes"].get("timing_type") == "min_clock_tree_path":
            for table, number in group["tables"].items():
                earliest_clock_tree[group["pin"], table] = values_of(lines[number])

    moved = 0
    largest = None
    for group in groups:
        arc_type = group["attributes"].get("timing_type", "combinational")
        related = group["attributes"].get("related_pin", "")
        if arc_type in MOVED_TYPES:
            for table in DELAY_TABLES:
                key = (group["pin"], related, arc_type, table)
                if table not in group["tables"]:
                    faults.append(f"{' '.join(key)} has no table in the late view")
                    continue
                if key not in timing:
                    faults.append(f"{' '.join(key)} has no measured earliest arrival")
                    continue
                used.add(key)
                earliest, latest = timing[key]
                shift = earliest - latest
                if shift > 0:
                    faults.append(f"{' '.join(key)} is earliest {earliest:.2f} ps after its latest {latest:.2f} ps")
                    continue
                number = group["tables"][table]
                lines[number] = with_values(lines[number], [value + shift for value in values_of(lines[number])])
                moved += 1
                if largest is None or shift < largest[0]:
                    largest = (shift, key)
        elif arc_type == "max_clock_tree_path":
            for table, number in group["tables"].items():
                if (group["pin"], table) not in earliest_clock_tree:
                    faults.append(f"{group['pin']} max_clock_tree_path {table} has no min_clock_tree_path")
                    continue
                lines[number] = with_values(lines[number], earliest_clock_tree[group["pin"], table])

    for key in sorted(timing.keys() - used):
        faults.append(f"{' '.join(key)} is measured but not in the late view")
    if not earliest_clock_tree:
        faults.append("the late view has no min_clock_tree_path")
    if faults:
        for fault in faults:
            print(f"early view: {fault}")
        sys.exit(f"early view: {len(faults)} faults, {args.out} not written")

    with open(args.out + ".part", "w") as stream:
        stream.write("\n".join(lines))
    os.replace(args.out + ".part", args.out)
    shift, key = largest if largest else (0.0, ("", "", "", ""))
    print(f"early view: {moved} delay tables moved to the earliest arrival, by up to {-shift:.2f} ps "
          f"({' '.join(key)}), clock tree paths at the earliest insertion")


if __name__ == "__main__":
    main()
