#!/usr/bin/env python3
"""Compare the port arcs of a level's timing view with the flat cluster's."""

import argparse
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


def load(path):
    with open(path) as stream:
        library = parse(stream.read())
    unit = library.attributes.get("time_unit", "").strip()
    if unit not in TIME_UNITS_PS:
        raise ValueError(f"time unit '{unit}' is not ps or ns")
    scale = TIME_UNITS_PS[unit]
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
            sense = timing.attributes.get("timing_sense", "")
            for table in (child for child in timing.children if child.kind in TABLES):
                key = (pin.args[0], related, arc_type, sense, table.kind)
                if key in arcs:
                    raise ValueError(f"arc {' '.join(filter(None, key))} appears twice")
                index = numbers(table.attributes.get("index_1", []))
                values = [value * scale for value in numbers(table.attributes.get("values", []))]
                if not values:
                    raise ValueError(f"arc {' '.join(filter(None, key))} has no values")
                arcs[key] = (index, values)
    return cell.args[0], {pin.args[0] for pin in pins}, arcs


def timed_pins(arcs):
    return {key[0] for key in arcs} | {key[1] for key in arcs if key[1]}


def describe(key):
    pin, related, arc_type, sense, table = key
    words = [pin]
    if related:
        words.append(f"from {related}")
    words += [arc_type, table]
    return " ".join(words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", help="timing view of the level")
    parser.add_argument("flat", help="view written from the flat cluster")
    parser.add_argument("--label", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    args = parser.parse_args()

    try:
        view_cell, view_pins, view_arcs = load(args.view)
        flat_cell, flat_pins, flat_arcs = load(args.flat)
    except (OSError, ValueError) as error:
        print(f"{args.label}: FAIL (can't read a view: {error})")
        sys.exit(1)

    faults = []
    if view_cell != flat_cell:
        faults.append(f"the view is of {view_cell}, the flat cluster's of {flat_cell}")
    # A pin without arcs, such as a supply pin that the netlist lacks, is
    # left out of the comparison
    for pin in sorted(view_pins ^ flat_pins):
        if pin in timed_pins(view_arcs) | timed_pins(flat_arcs):
            faults.append(f"pin {pin} is in only one of the views")
        else:
            print(f"  left out: pin {pin}, in one view only and without arcs")
    for key in sorted(view_arcs.keys() - flat_arcs.keys()):
        faults.append(f"arc {describe(key)} is in the view only")
    for key in sorted(flat_arcs.keys() - view_arcs.keys()):
        faults.append(f"arc {describe(key)} is in the flat cluster's view only")

    # Largest difference by class of arc and by port
    largest = {}
    by_port = {}
    over = []
    compared = 0
    for key in sorted(view_arcs.keys() & flat_arcs.keys()):
        (view_index, view_values), (flat_index, flat_values) = view_arcs[key], flat_arcs[key]
        if view_index != flat_index or len(view_values) != len(flat_values):
            faults.append(f"arc {describe(key)} has other load points in the two views")
            continue
        for view_value, flat_value in zip(view_values, flat_values):
            compared += 1
            difference = abs(view_value - flat_value)
            group = CLASSES.get(key[2], "other")
            if group not in largest or difference > largest[group][0]:
                largest[group] = (difference, key, view_value, flat_value)
            port = re.sub(r"\[\d+\]$", "", key[0])
            by_port[port] = max(by_port.get(port, 0.0), difference)
            if difference > args.tolerance_ps:
                over.append((difference, key, view_value, flat_value))

    for group in sorted(largest):
        difference, key, view_value, flat_value = largest[group]
        print(f"  {group}: largest difference {difference:.2f} ps, {describe(key)} "
              f"(view {view_value:.2f} ps, flat {flat_value:.2f} ps)")
    print("  largest difference by port: " + ", ".join(f"{port} {by_port[port]:.2f} ps" for port in sorted(by_port)))
    over.sort(key=lambda item: (-item[0], item[1]))
    for difference, key, view_value, flat_value in over:
        print(f"Over tolerance: {describe(key)}, view {view_value:.2f} ps, flat {flat_value:.2f} ps, "
              f"{difference:.2f} ps apart")
    for fault in faults:
        print(f"FAIL: {fault}")

    if not compared:
        print(f"{args.label}: FAIL (no arc in common)")
        sys.exit(1)
    worst = max(largest.values(), key=lambda item: item[0])
    verdict = "FAIL" if over or faults else "PASS"
    print(f"{args.label}: {verdict} (largest difference {worst[0]:.2f} ps at {describe(worst[1])}, "
          f"{len(over)} of {compared} values over {args.tolerance_ps:g} ps, "
          f"{len(faults)} structural differences)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
