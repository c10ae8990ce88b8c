#!/usr/bin/env python3
"""Compare the port arcs of a level's timing view with the port timing measured on the level."""

import argparse
import bisect
import csv
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
CLASSES = {
    "setup_rising": "setup and hold of inputs",
    "setup_falling": "setup and hold of inputs",
    "hold_rising": "setup and hold of inputs",
    "hold_falling": "setup and hold of inputs",
    "rising_edge": "clock to output",
    "falling_edge": "clock to output",
    "combinational": "input to output",
    "min_clock_tree_path": "clock insertion",
    "max_clock_tree_path": "clock insertion",
}
TIME_UNITS_PS = {"1ps": 1.0, "1ns": 1000.0}
MOVED = ("rising_edge", "falling_edge", "combinational")

TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([^\s(){}:;,"]+)|(.))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unreadable text at offset {position}")
            return
        position = match.end()
        quoted, word, mark = match.groups()
        if quoted is not None:
            yield ("word", quoted[1:-1])
        elif word is not None:
            yield ("word", word)
        elif mark is not None:
            yield ("mark", mark)


def parse(text):
    stream = list(tokens(text))
    index = 0

    def take():
        nonlocal index
        if index >= len(stream):
            raise ValueError("file ends inside a group")
        index += 1
        return stream[index - 1]

    def body(group):
        while True:
            kind, value = take()
            if (kind, value) == ("mark", "}"):
                return
            if kind != "word":
                raise ValueError(f"unexpected '{value}' in {group.kind}")
            name = value
            kind, mark = take()
            if mark == ":":
                words = []
                while True:
                    kind, value = take()
                    if (kind, value) == ("mark", ";"):
                        break
                    words.append(value)
                group.attributes[name] = " ".join(words)
            elif mark == "(":
                args = []
                while True:
                    kind, value = take()
                    if (kind, value) == ("mark", ")"):
                        break
                    if kind == "word":
                        args.append(value)
                kind, value = take()
                if value == "{":
                    child = Group(name, args)
                    body(child)
                    group.children.append(child)
                elif value == ";":
                    group.attributes[name] = args
                else:
                    raise ValueError(f"unexpected '{value}' after {name}(...)")
            else:
                raise ValueError(f"unexpected '{mark}' after {name}")

    kind, name = take()
    if name != "library" or take() != ("mark", "("):
        raise ValueError("no library group")
    args = []
    while True:
        kind, value = take()
        if value == ")":
            break
        args.append(value)
    if take() != ("mark", "{"):
        raise ValueError("no library body")
    library = Group("library", args)
    body(library)
    return library


def numbers(args):
    return [float(value) for arg in args for value in arg.replace(",", " ").split()]


def load_view(path):
    """Library and cell name, and the arcs of a one-cell view in ps, with the load that each table is read at."""
    with open(path) as stream:
        library = parse(stream.read())
    unit = library.attributes.get("time_unit", "").strip()
    if unit not in TIME_UNITS_PS:
        raise ValueError(f"time unit '{unit}' is not ps or ns")
    scale = TIME_UNITS_PS[unit]
    templates = {child.args[0]: child.attributes for child in library.children if child.kind == "lu_table_template"}
    cells = [child for child in library.children if child.kind == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells, expected one")
    cell = cells[0]

    pins = []
    for child in cell.children:
        if child.kind == "pin":
            pins.append(child)
        elif child.kind == "bus":
            pins += [grandchild for grandchild in child.children if grandchild.kind == "pin"]

    arcs = {}
    for pin in pins:
        for timing in (child for child in pin.children if child.kind == "timing"):
            arc_type = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            for table in (child for child in timing.children if child.kind in TABLES):
                key = (pin.args[0], related, arc_type, table.kind)
                if key in arcs:
                    raise ValueError(f"arc {describe(key)} appears twice")
                values = [value * scale for value in numbers(table.attributes.get("values", []))]
                index = numbers(table.attributes.get("index_1", []))
                if not values:
                    raise ValueError(f"arc {describe(key)} has no values")
                if table.args and table.args[0] != "scalar":
                    variable = templates.get(table.args[0], {}).get("variable_1", "")
                    if variable != "total_output_net_capacitance" or "index_2" in table.attributes:
                        raise ValueError(f"arc {describe(key)} has a table by {variable or 'an unknown variable'}, "
                                         "which the check does not read")
                    if len(index) != len(values):
                        raise ValueError(f"arc {describe(key)} has {len(index)} loads and {len(values)} values")
                    load = float(pin.attributes.get("capacitance", "nan"))
                    if load != load:
                        raise ValueError(f"output {pin.args[0]} has no capacitance")
                    value = table_value(index, values, load)
                elif len(values) == 1:
                    value = values[0]
                else:
                    raise ValueError(f"arc {describe(key)} has {len(values)} values and no table")
                arcs[key] = value
    return library.args[0] if library.args else "", cell.args[0], arcs


def table_value(index, values, load):
    """Value at one load, interpolated or extrapolated along the nearest pair of points, as OpenSTA reads a table."""
    if len(index) == 1:
        return values[0]
    low = min(max(bisect.bisect_right(index, load) - 1, 0), len(index) - 2)
    fraction = (load - index[low]) / (index[low + 1] - index[low])
    return values[low] + fraction * (values[low + 1] - values[low])


def load_measured(path):
    measured = {}
    with open(path, newline="") as stream:
        rows = csv.DictReader(stream)
        if rows.fieldnames != ["pin", "related", "timing_type", "table", "bound", "value_ps"]:
            raise ValueError(f"columns {rows.fieldnames} are not those of flow/handoff/port_timing.tcl")
        for row in rows:
            key = (row["pin"], row["related"], row["timing_type"], row["table"])
            if (key, row["bound"]) in measured:
                raise ValueError(f"{describe(key)} {row['bound']} measured twice")
            measured[key, row["bound"]] = float(row["value_ps"])
    if not measured:
        raise ValueError("no measured arcs")
    return measured


def describe(key):
    pin, related, arc_type, table = key
    words = [pin]
    if related:
        words.append(f"from {related}")
    words += [arc_type, table]
    return " ".join(words)


# The bound of the measurement that each kind of arc stands for. A view has
# one delay table an arc, and the late view holds the latest arrival in it,
# the early view the earliest. Setup and hold arcs are the same in both, so a
# pair of views gives one check whichever view a timer takes it from.
# The early view's clock tree paths both hold the earliest insertion.
JUDGED = {
    "latest": {
        "min_clock_tree_path": ("min_clock_tree_path", "min"),
        "max_clock_tree_path": ("max_clock_tree_path", "max"),
    },
    "earliest": {
        "rising_edge": ("rising_edge", "min"),
        "falling_edge": ("falling_edge", "min"),
        "combinational": ("combinational", "min"),
        "min_clock_tree_path": ("min_clock_tree_path", "min"),
        "max_clock_tree_path": ("min_clock_tree_path", "min"),
    },
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", help="timing view of the level")
    parser.add_argument("measured", help="port timing of the level, from flow/handoff/port_timing.tcl")
    parser.add_argument("--cell", required=True, help="cell that the view must describe")
    parser.add_argument("--library", required=True, help="library name that the view must have")
    parser.add_argument("--arrival", choices=sorted(JUDGED), default="latest",
                        help="arrival that the view's delay tables hold")
    parser.add_argument("--label", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    args = parser.parse_args()

    try:
        view_library, view_cell, view_arcs = load_view(args.view)
        measured = load_measured(args.measured)
    except (OSError, ValueError) as error:
        print(f"{args.label}: FAIL (can't read an input: {error})")
        sys.exit(1)

    faults = []
    if view_cell != args.cell:
        faults.append(f"the view is of {view_cell}, not {args.cell}")
    if view_library != args.library:
        faults.append(f"the view's library is {view_library}, not {args.library}")
    measured_arcs = {key for key, bound in measured}
    for key in sorted(view_arcs.keys() - measured_arcs):
        faults.append(f"arc {describe(key)} is in the view only")
    for key in sorted(measured_arcs - view_arcs.keys()):
        faults.append(f"arc {describe(key)} is measured but not in the view")

    # Largest difference by class of arc and by port
    largest = {}
    by_port = {}
    other_bound = {}
    over = []
    compared = 0
    for key in sorted(view_arcs.keys() & measured_arcs):
        measured_type, bound = JUDGED[args.arrival].get(key[2], (key[2], "max"))
        measured_key = (key[0], key[1], measured_type, key[3])
        if (measured_key, bound) not in measured:
            faults.append(f"arc {describe(key)} has no {bound} measurement")
            continue
        view_value, level_value = view_arcs[key], measured[measured_key, bound]
        compared += 1
        difference = abs(view_value - level_value)
        group = CLASSES.get(key[2], "other")
        if group not in largest or difference > largest[group][0]:
            largest[group] = (difference, key, view_value, level_value)
        port = re.sub(r"\[\d+\]$", "", key[0])
        by_port[port] = max(by_port.get(port, 0.0), difference)
        if difference > args.tolerance_ps:
            over.append((difference, key, view_value, level_value))
        # Gap to the arrival that the other view holds
        other = {"max": "min", "min": "max"}[bound]
        if key[2] in MOVED and (key, other) in measured:
            gap = abs(view_value - measured[key, other])
            if group not in other_bound or gap > other_bound[group][0]:
                other_bound[group] = (gap, key, view_value, measured[key, other])

    for group in sorted(largest):
        difference, key, view_value, level_value = largest[group]
        print(f"  {group}: largest difference {difference:.2f} ps, {describe(key)} "
              f"(view {view_value:.2f} ps, level {level_value:.2f} ps)")
    print("  largest difference by port: " + ", ".join(f"{port} {by_port[port]:.2f} ps" for port in sorted(by_port)))
    other_name, other_view, side = {"latest": ("earliest", "early", "before"),
                                    "earliest": ("latest", "late", "after")}[args.arrival]
    for group in sorted(other_bound):
        gap, key, view_value, level_value = other_bound[group]
        print(f"  {group}, {other_name} arrival, which the {other_view} view holds: up to {gap:.2f} ps {side} "
              f"this view, {describe(key)} (view {view_value:.2f} ps, level's {other_name} {level_value:.2f} ps)")
    counts = {}
    for key in view_arcs.keys() & measured_arcs:
        counts.setdefault(CLASSES.get(key[2], "other"), [0, 0])[1] += 1
    for difference, key, view_value, level_value in over:
        counts[CLASSES.get(key[2], "other")][0] += 1
    for group in sorted(counts):
        if counts[group][0]:
            print(f"Over tolerance in {group}: {counts[group][0]} of {counts[group][1]} arcs")
    over.sort(key=lambda item: (-item[0], item[1]))
    for difference, key, view_value, level_value in over:
        print(f"Over tolerance: {describe(key)}, view {view_value:.2f} ps, level {level_value:.2f} ps, "
              f"{difference:.2f} ps apart")
    for fault in faults:
        print(f"FAIL: {fault}")

    if not compared:
        print(f"{args.label}: FAIL (no arc in common)")
        sys.exit(1)
    worst = max(largest.values(), key=lambda item: item[0])
    verdict = "FAIL" if over or faults else "PASS"
    print(f"{args.label}: {verdict} (largest difference {worst[0]:.2f} ps at {describe(worst[1])}, "
          f"{len(over)} of {compared} arcs over {args.tolerance_ps:g} ps, "
          f"{len(faults)} structural differences)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
