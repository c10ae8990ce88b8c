# Workload power of the tile and the top by group, by unit and by idle clocking
import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from used_spares import SpareListError, read_used_spares  # noqa: E402

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
FLAVOUR_ORDER = ["LVT", "RVT", "SLVT"]
CELL_FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")

GROUPS = [
    "clock buffers and inverters",
    "clock gates",
    "clock wires",
    "register clock pins",
    "register internal, other",
    "register outputs",
    "logic",
    "hold buffers hold*",
    "placement buffers place*",
    "other repair buffers",
    "port buffers input*, output*",
    "leakage",
]
BUFFER_GROUPS = [
    (re.compile(r"^hold\d+$"), "hold buffers hold*"),
    (re.compile(r"^place\d+$"), "placement buffers place*"),
    (re.compile(r"^(input|output)\d+$"), "port buffers input*, output*"),
    (re.compile(r"^(fanout|rebuffer|wire|load_slew|max_length|split|clone)\d+$"), "other repair buffers"),
]

# Registers and clock gates by name. Synthesis names a register after the
# net it drives, so some carry the name of the unit that reads them.
UNITS = {
    "tile": [
        (r"^u_ring_node\.|^u_coefficient_bank\.write_(data\[|valid_reg)", "ring node"),
        (r"^u_input\.|^(pixel|pix_ft_out|res_ft_out)\[|^(reset|stall)_reg$", "input and feedthroughs"),
        (r"^u_vertical_filter\.|^bwd_halo_out\[|^u_horizontal_window\.vertical_valid_reg$", "vertical filter"),
        (r"^u_horizontal_window\.|^taps\[|^tap_(valid|last)_reg$", "window and halo"),
        (r"^u_horizontal_filter\.|^result\[|^result_(valid|last)_reg$", "horizontal filter"),
        (r"^u_coefficient_bank\.|^(horizontal_coefficients|strip_width)\[", "coefficient bank"),
    ],
    "top": [
        (r"^u_ingress\.|^port_(valid|config|last)_reg$", "ingress"),
        (r"^u_parser\.|^port_load_reg$", "parser and ring master"),
        (r"^u_stall_dist\.|^u_reset_dist\.|^tile_(stall|reset)\[|^(ingress_run|push_run|ready_register|ready_reset|reset)_reg$",
         "stall and reset"),
        (r"^u_output_stage\.|^m_axis_|^output_(valid|last)_reg$|^rows_out\[", "output stage"),
    ],
}
UNIT_ORDER = {
    "tile": ["input and feedthroughs", "vertical filter", "window and halo", "horizontal filter", "coefficient bank",
             "ring node", "clock tree"],
    "top": ["ingress", "parser and ring master", "stall and reset", "output stage", "clock tree", "scan and test",
            "tie cells", "tile links"],
}

# Tile pins that a top cell can feed, by the unit that sends on them
TILE_PIN_UNITS = [
    (r"^(pix_in|pix_ft_in)\[", "ingress"),
    (r"^(stall_in|reset_in)$", "stall and reset"),
    (r"^(fwd_cfg_in|fwd_cfg_out)\[", "parser and ring master"),
    (r"^(res_out|res_ft_out)\[", "output stage"),
    (r"^(scan_in\[|scan_out\[|scan_en$|test_mode$)", "scan and test"),
    (r"^(fwd_halo_in|fwd_halo_out|bwd_halo_in|bwd_halo_out|res_ft_in|pix_ft_out)\[", "tile links"),
]

# Register groups for idle clocking
REGISTER_GROUPS = {
    "tile": [
        (r"^pixel\[", "pixel register"),
        (r"^pix_ft_out\[", "pixel feedthrough (tile 0, north row)"),
        (r"^res_ft_out\[", "result feedthrough (tile 0, north row)"),
        (r"^(reset|stall)_reg$", "reset and stall registers"),
        (r"^bwd_halo_out\[|^u_horizontal_window\.vertical_valid_reg$", "vertical result and link register"),
        (r"^u_vertical_filter\.", "vertical filter pipeline"),
        (r"^u_horizontal_window\.left_halo_register", "left halo registers"),
        (r"^u_horizontal_window\.bank\[\d+\]\.column\[\d+\]\.right_halo", "right halo registers"),
        (r"^u_horizontal_window\.bank\[\d+\]\.column\[\d+\]\.own_tail", "own tail registers"),
        (r"^u_horizontal_window\.(window|column_taps)\[", "window shift register"),
        (r"^u_horizontal_window\.tail", "tail copy"),
        (r"^taps\[|^tap_(valid|last)_reg$", "tap registers"),
        (r"^u_horizontal_window\.", "window control"),
        (r"^u_horizontal_filter\.", "horizontal filter pipeline"),
        (r"^result\[|^result_(valid|last)_reg$", "result register"),
        (r"^u_coefficient_bank\.pass\[", "coefficient registers"),
        (r"^u_coefficient_bank\.vertical_coefficients\[|^horizontal_coefficients\[", "active coefficient set"),
        (r"^u_ring_node\.|^u_coefficient_bank\.write_", "ring node message register"),
        (r"^u_coefficient_bank\.|^strip_width\[", "strip width, active pass, reload"),
    ],
    "top": [
        (r"^u_ingress\.gen_slice\[\d+\]\.own_lane\[", "ingress own lanes"),
        (r"^u_ingress\.gen_slice\[\d+\]\.partner_lane\[", "ingress partner lanes"),
        (r"^u_ingress\.gen_slice\[\d+\]\.skew_data\[", "ingress skew register"),
        (r"^u_ingress\.|^port_(valid|config|last)_reg$", "ingress control"),
        (r"^u_parser\.|^port_load_reg$", "parser and ring master"),
        (r"^tile_(stall|reset)\[", "tile stall and reset registers"),
        (r"^u_stall_dist\.|^u_reset_dist\.|^(ingress_run|push_run|ready_register|ready_reset|reset)_reg$",
         "stall and reset, other"),
        (r"^u_output_stage\.gen_skew\[", "output skew register"),
        (r"^u_output_stage\.gen_entry\[", "output skid entries"),
        (r"^m_axis_tdata\[|^output_(valid|last)_reg$", "output register"),
        (r"^u_output_stage\.|^rows_out\[", "output control"),
    ],
}

ROW_FIELDS = ["instance", "cell", "kind", "internal_w", "switching_w", "leakage_w", "total_w", "clock_pin_w",
              "clock_density", "output_density"]
KINDS = {"register", "clock", "logic", "block", "physical"}


class Unparsed(Exception):
    pass


def read_table(path, fields):
    if not os.path.isfile(path):
        raise Unparsed(f"input {path} is missing")
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != fields:
            raise Unparsed(f"{path}: header {header} is not {fields}")
        for number, line in enumerate(stream, 2):
            values = line.rstrip("\n").split("\t")
            if len(values) != len(fields):
                raise Unparsed(f"unparsed line {number} of {path}: {line.strip()[:80]}")
            rows.append((number, dict(zip(fields, values))))
    return rows


def number(text, path, line):
    try:
        return float(text) if text != "" else 0.0
    except ValueError:
        raise Unparsed(f"unparsed line {line} of {path}: {text!r} is not a number")


def read_level(folder):
    path = os.path.join(folder, "instances.tsv")
    instances = {}
    for line, row in read_table(path, ROW_FIELDS):
        if row["kind"] not in KINDS:
            raise Unparsed(f"unparsed line {line} of {path}: kind {row['kind']!r}")
        for field in ROW_FIELDS[3:]:
            row[field] = number(row[field], path, line)
        instances[row["instance"]] = row
    nets = []
    path = os.path.join(folder, "nets.tsv")
    for line, row in read_table(path, ["net", "clock", "drivers", "loads"]):
        if row["clock"] not in ("0", "1"):
            raise Unparsed(f"unparsed line {line} of {path}: clock flag {row['clock']!r}")
        nets.append((row["drivers"].split(), row["loads"].split()))
    pins = {}
    path = os.path.join(folder, "block_pins.tsv")
    for line, row in read_table(path, ["pin", "direction", "density", "duty"]):
        pins[row["pin"]] = number(row["density"], path, line)
    return instances, nets, pins


def flavour(cell):
    match = CELL_FLAVOUR.search(cell)
    return FLAVOURS[match.group(1)] if match else None


def buffer_group(name):
    for pattern, group in BUFFER_GROUPS:
        if pattern.match(name):
            return group
    return None


def by_group(instances):
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.defaultdict(lambda: collections.defaultdict(int))
    for name, row in instances.items():
        vt = flavour(row["cell"])
        kind = row["kind"]
        if kind in ("block", "physical"):
            continue
        if vt is None:
            raise Unparsed(f"cell {row['cell']} of {name} has no threshold flavour")
        parts = []
        if kind == "clock":
            gate = row["cell"].startswith("ICG")
            parts.append(("clock gates" if gate else "clock buffers and inverters", row["internal_w"]))
            parts.append(("clock wires", row["switching_w"]))
        elif kind == "register":
            parts.append(("register clock pins", row["clock_pin_w"]))
            parts.append(("register internal, other", row["internal_w"] - row["clock_pin_w"]))
            parts.append(("register outputs", row["switching_w"]))
        else:
            group = buffer_group(name) or "logic"
            parts.append((group, row["internal_w"] + row["switching_w"]))
        parts.append(("leakage", row["leakage_w"]))
        for group, watts in parts:
            table[group][vt] += watts
        counts[parts[0][0]][vt] += 1
    return table, counts


# Top cells that an ECO took from the spares, and the unit of its patch
used_cells = set()
used_unit = None


def unit_rules(level):
    rules = [(re.compile(pattern), unit) for pattern, unit in UNITS[level]]
    if level == "top" and used_cells:
        names = "|".join(re.escape(name) for name in sorted(used_cells))
        rules.insert(0, (re.compile(rf"^({names})$"), used_unit))
    return rules


def named_unit(name, rules):
    for pattern, unit in rules:
        if pattern.search(name):
            return unit
    return None


def tile_pin_unit(pin):
    for pattern, unit in TILE_PIN_UNITS:
        if re.search(pattern, pin):
            return unit
    return None


def assign_units(level, instances, nets):
    """Unit of every cell. Registers, clock gates and the clock tree go by name
    and kind; every other cell by the registers its output reaches."""
    rules = unit_rules(level)
    unit = {}
    for name, row in instances.items():
        if row["kind"] in ("physical", "block"):
            continue
        found = named_unit(name, rules)
        if found is None and row["kind"] == "clock":
            found = "clock tree"
        if found is None and level == "top" and row["cell"].startswith("TIE"):
            found = "tie cells"
        if found is not None:
            unit[name] = found
        elif row["kind"] == "register":
            unit[name] = "unassigned"

    # Fanout and fanin of the cells that are traced
    fanout = collections.defaultdict(list)
    fanin = collections.defaultdict(list)
    for drivers, loads in nets:
        for driver in drivers:
            source = driver.rsplit("/", 1)[0] if not driver.startswith("port:") else driver
            for load in loads:
                target = load.rsplit("/", 1)[0] if not load.startswith("port:") else load
                fanout[source].append((target, load))
                fanin[target].append((source, driver))

    named = dict(unit)

    def endpoint(name, pin):
        """Unit of a register, gate or tile pin, or None for a traced cell."""
        if name in named:
            return named[name]
        row = instances.get(name)
        if row is not None and row["kind"] == "block":
            return tile_pin_unit(pin.rsplit("/", 1)[1]) or "unassigned"
        return None

    traced = [name for name, row in instances.items() if row["kind"] == "logic" and name not in named]
    sys.setrecursionlimit(1000000)
    forward = {}
    backward = {}

    def reach(name, links, memo, seen):
        if name in memo:
            return memo[name]
        seen.add(name)
        ends = set()
        for target, pin in links.get(name, ()):
            if target.startswith("port:"):
                continue
            end = endpoint(target, pin)
            if end is not None:
                ends.add((target if instances[target]["kind"] != "block" else pin, end))
            elif target in memo:
                ends |= memo[target]
            elif target in instances and instances[target]["kind"] == "logic" and target not in seen:
                ends |= reach(target, links, memo, seen)
        memo[name] = ends
        return ends

    spanning = 0
    for name in traced:
        ends = reach(name, fanout, forward, set())
        if not ends:
            ends = reach(name, fanin, backward, set())
        tally = collections.Counter(end for _, end in ends)
        if not tally:
            unit[name] = "unassigned"
            continue
        if len(tally) > 1:
            spanning += 1
        order = UNIT_ORDER[level]
        unit[name] = max(tally, key=lambda u: (tally[u], -order.index(u) if u in order else -len(order)))
    return unit, spanning


def by_unit(level, instances, unit):
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, row in instances.items():
        if name not in unit:
            continue
        entry = table[unit[name]]
        entry["cells"] += 1
        entry["total"] += row["total_w"]
        if row["kind"] == "register":
            entry["registers"] += 1
            entry["clock pins"] += row["clock_pin_w"]
        elif row["kind"] == "clock":
            entry["clock cells"] += row["total_w"]
        if buffer_group(name) == "hold buffers hold*":
            entry["hold buffers"] += row["total_w"]
    return table


def register_group(level, name):
    if level == "top" and name in used_cells:
        return used_unit
    for pattern, group in REGISTER_GROUPS[level]:
        if re.search(pattern, name):
            return group
    return "other registers"


def idle_clocking(level, instances):
    groups = collections.OrderedDict((group, collections.defaultdict(float)) for _, group in REGISTER_GROUPS[level])
    every_cycle = max(row["clock_density"] for row in instances.values() if row["kind"] == "register") / 2
    for name, row in instances.items():
        if row["kind"] != "register":
            continue
        entry = groups.setdefault(register_group(level, name), collections.defaultdict(float))
        clocked = row["clock_density"] / 2
        idle = 1.0 - row["output_density"] / clocked if clocked else 0.0
        idle = min(1.0, max(0.0, idle))
        entry["registers"] += 1
        entry["clocked"] += clocked
        entry["idle clocked"] += idle * clocked
        entry["clock pins"] += row["clock_pin_w"]
        entry["idle cost"] += idle * row["clock_pin_w"]
    return groups, every_cycle


def milli(watts):
    return f"{watts * 1e3:.3f}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def signed_off(path):
    if not os.path.isfile(path):
        raise Unparsed(f"input {path} is missing")
    with open(path) as stream:
        figures = json.load(stream).get("figures", {})
    for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise Unparsed(f"{path} has no figure {key}")
    return figures


def main():
    global used_unit
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-rows", required=True)
    parser.add_argument("--top-rows", required=True)
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--tiles", type=int, required=True)
    parser.add_argument("--tolerance-pct", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--used-spares", help="top spares that an ECO used, as flow/eco/edit.tcl lists them")
    parser.add_argument("--used-unit", help="unit of the ECO's patch, which its used spares join")
    args = parser.parse_args()

    faults = []
    try:
        if args.used_spares:
            if args.used_unit not in UNIT_ORDER["top"]:
                raise Unparsed(f"--used-unit {args.used_unit!r} is not a unit of the top")
            used_unit = args.used_unit
            try:
                used_cells.update(read_used_spares(args.used_spares))
            except SpareListError as error:
                raise Unparsed(str(error))
        tile, tile_nets, _ = read_level(args.tile_rows)
        top, top_nets, top_block_pins = read_level(args.top_rows)
        tile_figures = signed_off(args.tile_report)
        top_figures = signed_off(args.top_report)
        tile_groups, tile_counts = by_group(tile)
        top_groups, top_counts = by_group(top)
    except Unparsed as fault:
        print(f"FAIL: {fault}")
        print(f"power breakdown: FAIL ({fault})")
        sys.exit(1)

    sections = []
    tiles = sum(1 for row in top.values() if row["kind"] == "block")
    if tiles != args.tiles:
        faults.append(f"the top holds {tiles} tiles, planned {args.tiles}")

    # Reconciliation
    tile_mw = sum(row["total_w"] for row in tile.values()) * 1e3
    top_mw = sum(row["total_w"] for row in top.values() if row["kind"] != "block") * 1e3
    cluster_mw = top_mw + tiles * tile_mw
    checks = [
        ("tile", tile_mw, tile_figures["power_mw"]),
        ("top's own cells", top_mw, top_figures["power_mw"] - top_figures["macro_power_mw"]),
        (f"cluster, top + {tiles} x tile", cluster_mw, top_figures["power_mw"]),
    ]
    rows = []
    for what, ours, theirs in checks:
        off = 100.0 * (ours - theirs) / theirs
        rows.append([what, f"{ours:.3f}", f"{theirs:.3f}", f"{off:+.3f}%"])
        print(f"{what}: {ours:.3f} mW, sign-off {theirs:.3f} mW ({off:+.3f}%)")
        if abs(off) > args.tolerance_pct:
            faults.append(f"{what} sums to {ours:.3f} mW, sign-off reports {theirs:.3f} mW ({off:+.2f}%)")
    for what, instances, figures in (("tile", tile, tile_figures), ("top", top, top_figures)):
        kinds = collections.defaultdict(float)
        for row in instances.values():
            kinds[row["kind"]] += row["total_w"] * 1e3
        for kind, key in (("clock", "clock_power_mw"), ("register", "sequential_power_mw"),
                          ("logic", "combinational_power_mw")):
            theirs = figures[key]
            rows.append([f"{what} {kind} cells", f"{kinds[kind]:.3f}", f"{theirs:.3f}",
                         f"{100.0 * (kinds[kind] - theirs) / theirs:+.3f}%"])
    sections.append(("Reconciliation (mW)", rst_table(["sum", "rows", "sign-off", "difference"], rows)))

    # By group and flavour
    for level, groups, counts, scale in (("tile", tile_groups, tile_counts, tiles), ("top", top_groups, top_counts, 1)):
        rows = []
        level_total = sum(sum(group.values()) for group in groups.values())
        for group in GROUPS:
            values = groups.get(group, {})
            total = sum(values.values())
            cells = sum(counts.get(group, {}).values()) if group not in ("clock wires", "leakage",
                                                                           "register internal, other",
                                                                           "register outputs") else ""
            rows.append([group, cells] + [milli(values.get(vt, 0.0)) for vt in FLAVOUR_ORDER]
                        + [milli(total), f"{100.0 * total / level_total:.1f}", milli(total * scale)])
        rows.append(["total", ""] + [milli(sum(groups[g].get(vt, 0.0) for g in groups)) for vt in FLAVOUR_ORDER]
                    + [milli(level_total), "100.0", milli(level_total * scale)])
        sections.append((f"By group, {level} (mW)", rst_table(
            ["group", "cells", "LVT", "RVT", "SLVT", "total", "%", f"cluster x{scale}"], rows)))

    # By unit
    for level, instances, nets, scale in (("tile", tile, tile_nets, tiles), ("top", top, top_nets, 1)):
        unit, spanning = assign_units(level, instances, nets)
        table = by_unit(level, instances, unit)
        level_total = sum(entry["total"] for entry in table.values())
        rows = []
        for name in UNIT_ORDER[level] + sorted(set(table) - set(UNIT_ORDER[level])):
            if name not in table:
                continue
            entry = table[name]
            rows.append([name, int(entry["cells"]), int(entry["registers"]), milli(entry["clock pins"]),
                         milli(entry["clock cells"]), milli(entry["hold buffers"]), milli(entry["total"]),
                         f"{100.0 * entry['total'] / level_total:.1f}", milli(entry["total"] * scale)])
        unassigned = int(table["unassigned"]["cells"]) if "unassigned" in table else 0
        print(f"units {level}: {len(unit)} cells, {unassigned} unassigned, {spanning} traced cells reach several units")
        sections.append((f"By unit, {level} (mW)", rst_table(
            ["unit", "cells", "registers", "clock pins", "clock cells", "hold buffers", "total", "%",
             f"cluster x{scale}"], rows)))

    # Idle clocking
    for level, instances, scale in (("tile", tile, tiles), ("top", top, 1)):
        groups, every_cycle = idle_clocking(level, instances)
        rows = []
        for name, entry in groups.items():
            if not entry["registers"]:
                continue
            share = entry["idle clocked"] / entry["clocked"] if entry["clocked"] else 0.0
            rows.append([name, int(entry["registers"]),
                         f"{100.0 * entry['clocked'] / (entry['registers'] * every_cycle):.1f}",
                         f"{100.0 * share:.1f}", milli(entry["clock pins"]), milli(entry["idle cost"]),
                         milli(entry["idle cost"] * scale)])
        total_pins = sum(entry["clock pins"] for entry in groups.values())
        total_idle = sum(entry["idle cost"] for entry in groups.values())
        rows.append(["all registers", sum(int(entry["registers"]) for entry in groups.values()), "", "",
                     milli(total_pins), milli(total_idle), milli(total_idle * scale)])
        sections.append((f"Idle clocking, {level} (mW)", rst_table(
            ["registers", "flops", "clocked %", "idle %", "clock pins", "idle cost", f"cluster x{scale}"], rows)))

    # Feedthroughs by row, from the top's activity at the tile pins
    rows = []
    half = tiles // 2
    feedthroughs = (("pix_ft_in", "pixel feedthrough", "pix_ft_out["), ("res_ft_in", "result feedthrough", "res_ft_out["))
    for pin, what, prefix in feedthroughs:
        flops = [row for name, row in tile.items() if name.startswith(prefix) and row["kind"] == "register"]
        clock_pins = sum(row["clock_pin_w"] for row in flops)
        clocked = sum(row["clock_density"] / 2 for row in flops) / len(flops)
        for row_name, indices in (("north", range(half)), ("south", range(half, tiles))):
            densities = [density for name, density in top_block_pins.items()
                         if re.match(rf"gen_tile\[({'|'.join(map(str, indices))})\]\.u_tile/{pin}\[", name)]
            if not densities:
                faults.append(f"no activity for {pin} of the {row_name} tiles")
                continue
            mean = sum(densities) / len(densities)
            idle = min(1.0, max(0.0, 1.0 - mean / clocked))
            rows.append([what, row_name, len(densities), f"{max(densities):.3g}", f"{100.0 * idle:.1f}",
                         milli(clock_pins), milli(idle * clock_pins), milli(idle * clock_pins * len(indices))])
    sections.append(("Feedthroughs by row, from the top's activity at the tile pins (mW)", rst_table(
        ["register", "row", "input pins", "largest pin density (1/s)", "idle %", "clock pins a tile",
         "idle cost a tile", "idle cost, row"], rows)))

    text = "\n\n".join(f"{title}\n\n{table}" for title, table in sections) + "\n"
    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"tables: {args.out}")
    for fault in faults:
        print(f"FAIL: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"power breakdown: {verdict} (tile {tile_mw:.3f} mW against {tile_figures['power_mw']:.3f} mW, "
          f"cluster {cluster_mw:.3f} mW against {top_figures['power_mw']:.3f} mW, tolerance {args.tolerance_pct:g}%)")
    sys.exit(1 if faults else 0)


main()
