# Floorplan and scan targets of a placed level, run with openroad -python
import argparse
import os
import re
import sys
from collections import Counter

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from used_spares import SpareListError, read_used_spares  # noqa: E402

problems = []
notes = []

# Spares that an ECO used, by name, from --used-spares
used_spares = {}


def fail(message):
    problems.append(message)


def micron(block, value):
    return value / block.getDbUnitsPerMicron()


def setting(name):
    if name not in os.environ:
        fail(f"setting {name} is not exported to the check")
        return ""
    return os.environ[name]


def load(path):
    if not os.path.isfile(path):
        print(f"FAIL: database {path} is missing")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"FAIL: database {path} has no block")
        sys.exit(1)
    return chip.getBlock()


def bounds(inst):
    box = inst.getBBox()
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


# Pins

def pin_boxes(term):
    boxes = []
    for pin in term.getBPins():
        boxes.extend(pin.getBoxes())
    return boxes


def pin_edge(block, box):
    die = block.getDieArea()
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    return "inside"


def pin_centre(block, box):
    return (micron(block, (box.xMin() + box.xMax()) / 2), micron(block, (box.yMin() + box.yMax()) / 2))


def signal_terms(block):
    terms = {}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        terms[term.getName()] = term
    return terms


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


# Nets through buffers

def is_buffer(inst):
    return re.match(r"(BUF|HB\d)", inst.getMaster().getName()) is not None


def buffer_output(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def sinks(net, seen=None):
    """Input pins reached from a net, through buffers."""
    found = []
    seen = seen if seen is not None else set()
    if net is None or net.getId() in seen:
        return found
    seen.add(net.getId())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst):
            found.extend(sinks(buffer_output(inst), seen))
        else:
            found.append(iterm)
    return found


def reaches_port(net, port_name, seen=None):
    seen = seen if seen is not None else set()
    if net is None or net.getId() in seen:
        return False
    seen.add(net.getId())
    if any(term.getName() == port_name for term in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and is_buffer(inst):
            if reaches_port(buffer_output(inst), port_name, seen):
                return True
    return False


def driver_port(net, seen=None):
    """The port that drives a net, through buffers."""
    seen = seen if seen is not None else set()
    if net is None or net.getId() in seen:
        return None
    seen.add(net.getId())
    for term in net.getBTerms():
        if term.getIoType() == "INPUT":
            return term.getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and is_buffer(iterm.getInst()):
            for pin in iterm.getInst().getITerms():
                if pin.isInputSignal():
                    return driver_port(pin.getNet(), seen)
    return None


# Scan chains

def is_spare(inst):
    return inst.getName().startswith("spare_")


def is_free_spare(inst):
    return is_spare(inst) and inst.getName() not in used_spares


def trace_chains(block, first_chain, chains, plain_pattern):
    flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential() and not inst.getMaster().isBlock()]
    spares = [inst for inst in flops if is_free_spare(inst)]
    flops = [inst for inst in flops if not is_free_spare(inst)]
    scan_flops = [inst for inst in flops if inst.getMaster().getName().startswith("SDF")]
    plain = [inst for inst in flops if inst not in scan_flops and not inst.getMaster().getName().startswith("ICG")]
    for inst in plain:
        if not re.search(plain_pattern, inst.getName()):
            fail(f"scan: flop {inst.getName()} ({inst.getMaster().getName()}) is not a scan flop")
    for inst in scan_flops:
        se = inst.findITerm("SE")
        if se is None or driver_port(se.getNet()) != "scan_en":
            fail(f"scan: {inst.getName()} SE is not driven by scan_en")

    ports = signal_terms(block)
    on_chain = {}
    lengths = []
    for chain in range(first_chain, first_chain + chains):
        start = ports.get(f"scan_in[{chain}]")
        end = f"scan_out[{chain}]"
        if start is None or end not in ports:
            fail(f"scan: chain {chain} has no ports")
            continue
        net = start.getNet()
        length = 0
        while True:
            if reaches_port(net, end):
                break
            targets = [iterm for iterm in sinks(net) if iterm.getMTerm().getName() == "SI"]
            if len(targets) != 1:
                fail(f"scan: chain {chain} breaks after {length} flops ({len(targets)} scan inputs on one net)")
                break
            inst = targets[0].getInst()
            if inst.getName() in on_chain:
                fail(f"scan: {inst.getName()} is on chain {on_chain[inst.getName()]} and chain {chain}")
                break
            if re.search(plain_pattern, inst.getName()):
                fail(f"scan: chain {chain} passes through synchronizer flop {inst.getName()}")
            on_chain[inst.getName()] = chain
            length += 1
            net = inst.findITerm("QN").getNet()
        lengths.append(length)
        if length > int(setting("SCAN_MAX_CHAIN") or 1000):
            fail(f"scan: chain {chain} has {length} flops")
    for inst in scan_flops:
        if inst.getName() not in on_chain:
            fail(f"scan: {inst.getName()} is on no chain")
    for inst in spares:
        if inst.getName() in on_chain:
            fail(f"scan: spare flop {inst.getName()} is on chain {on_chain[inst.getName()]}")
    notes.append(f"scan: {len(scan_flops)} scan flops, {len(plain)} plain flops, chains {lengths}")
    notes.append(f"scan: {len(spares)} spare flops off the chains, since an unused spare holds no state to test")
    for inst in flops:
        if is_spare(inst) and inst.getName() in on_chain:
            notes.append(f"scan: used spare flop {inst.getName()} on chain {on_chain[inst.getName()]}")
    return scan_flops


# Spare cells

def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def check_spares(block):
    words = setting("SPARE_SET").split()
    flavour = setting("SPARE_VT")
    plan = {f"{words[i]}_ASAP7_75t_{flavour}": int(words[i + 1]) for i in range(0, len(words) - 1, 2)}
    ties = {setting("SPARE_TIE_CELL"), setting("SPARE_TIE_HI_CELL")}
    limit = float(setting("SPARE_DISTANCE_UM") or 0) * block.getDbUnitsPerMicron()

    # Sets and their contents
    sets = {}
    for inst in block.getInsts():
        if not is_spare(inst):
            continue
        match = re.match(r"spare_(\d+)_", inst.getName())
        if match is None:
            fail(f"spares: {inst.getName()} belongs to no set")
            continue
        sets.setdefault(match.group(1), []).append(inst)
    if not sets:
        fail("spares: the level holds no spare cells")
        return
    by_type = {master: [] for master in plan}
    free_by_type = {master: [] for master in plan}
    if used_spares:
        check_used_list(block)
    for key, members in sorted(sets.items()):
        counts = Counter(inst.getMaster().getName() for inst in members)
        logic = {master: count for master, count in counts.items() if master not in ties}
        if logic != plan:
            fail(f"spares: set {key} holds {dict(sorted(logic.items()))}, planned {plan}")
        if sorted(master for master in counts if master in ties) != sorted(ties) or \
                any(counts[master] != 1 for master in ties if master in counts):
            fail(f"spares: set {key} does not hold one tie-low and one tie-high cell")
        for inst in members:
            master = inst.getMaster().getName()
            if master in by_type:
                by_type[master].append(centre(inst))
                if is_free_spare(inst):
                    free_by_type[master].append(centre(inst))
            check_spare_cell(inst, members, ties)
    cells = sum(len(points) for points in by_type.values())
    flops = sum(len(points) for master, points in by_type.items() if block.getDb().findMaster(master).isSequential())
    standard = sum(1 for inst in block.getInsts()
                   if not inst.getMaster().isBlock()
                   and inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER")
                   and not re.match(r"(FILLER|DECAP|TAPCELL)", inst.getMaster().getName()))
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for members in sets.values() for inst in members) / block.getDbUnitsPerMicron() ** 2
    if flops < 8:
        fail(f"spares: {flops} spare flops, planned at least 8")
    notes.append(f"spares: {len(sets)} sets, {cells} cells ({100 * cells / standard:.2f}% of {standard} standard cells), "
                 f"{flops} flops, {area:.1f} um2 with their ties")
    if used_spares:
        free = sum(len(points) for points in free_by_type.values())
        notes.append(f"spares: {cells - free} used by the ECO, {free} free, and the distance rule counts the free ones")

    # Distance from every register to a spare of each type. A used spare
    # flop is a register now.
    registers = [inst for inst in block.getInsts()
                 if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
                 and not inst.getMaster().getName().startswith("ICG") and not is_free_spare(inst)]
    worst = 0.0
    far = 0
    far_by_type = Counter()
    worst_by_type = Counter()
    for inst in registers:
        x, y = centre(inst)
        for master, points in free_by_type.items():
            if not points:
                continue
            distance = min(abs(x - px) + abs(y - py) for px, py in points)
            worst = max(worst, distance)
            worst_by_type[master] = max(worst_by_type[master], distance)
            if distance > limit:
                far += 1
                far_by_type[master] += 1
                if far <= 10:
                    fail(f"spares: {inst.getName()} lies {micron(block, distance):.1f} um from the nearest {master}")
    if far > 10:
        fail(f"spares: {far - 10} more registers lie too far from a spare")
    for master, points in free_by_type.items():
        if not points:
            fail(f"spares: no {master} in the level")
    notes.append(f"spares: every one of {len(registers)} registers within {micron(block, worst):.1f} um of a spare "
                 f"of each type (limit {micron(block, limit):.0f} um)" if far == 0 else
                 f"spares: {far} register and type pairs beyond {micron(block, limit):.0f} um")
    if used_spares:
        for master in free_by_type:
            notes.append(f"spares: {master}: {len(free_by_type[master])} free, farthest register "
                         f"{micron(block, worst_by_type[master]):.1f} um, {far_by_type[master]} beyond "
                         f"{micron(block, limit):.0f} um")


def check_used_list(block):
    """Every listed spare is there, of its listed cell, and each listed pin
    is on the net that the list gives it. Their dont_touch and fixed
    status are checked with every other spare's."""
    held = 0
    for name, entry in used_spares.items():
        inst = block.findInst(name)
        if inst is None or not is_spare(inst):
            fail(f"spares: used spare {name} is not a spare of the level")
            continue
        if inst.isDoNotTouch() and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            held += 1
        if inst.getMaster().getName() != entry["cell"]:
            fail(f"spares: used spare {name} is {inst.getMaster().getName()}, listed as {entry['cell']}")
        for pin, reference in entry["pins"]:
            iterm = inst.findITerm(pin)
            if iterm is None:
                fail(f"spares: used spare {name} has no pin {pin}")
                continue
            if "/" in reference:
                other, other_pin = reference.rsplit("/", 1)
                other_inst = block.findInst(other)
                other_iterm = None if other_inst is None else other_inst.findITerm(other_pin)
                expected = None if other_iterm is None else other_iterm.getNet()
            else:
                expected = block.findNet(reference)
            actual = iterm.getNet()
            if expected is None:
                fail(f"spares: the list puts {name}/{pin} on {reference}, which the level does not hold")
            elif actual is None or actual.getId() != expected.getId():
                fail(f"spares: used {name}/{pin} is on {'no net' if actual is None else actual.getName()}, "
                     f"the list gives {expected.getName()}")
    notes.append(f"spares: {len(used_spares)} used spares listed, "
                 f"{sum(len(entry['pins']) for entry in used_spares.values())} pins held to the list, "
                 f"{held} dont_touch and fixed")


def check_spare_cell(inst, members, ties):
    name = inst.getName()
    master = inst.getMaster().getName()
    if not inst.isDoNotTouch():
        fail(f"spares: {name} is not dont_touch")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        fail(f"spares: {name} is {inst.getPlacementStatus()}, not fixed")
    own = {member.getId() for member in members}
    listed = {pin for pin, _ in used_spares[name]["pins"]} if name in used_spares else set()
    for iterm in inst.getITerms():
        pin = iterm.getMTerm().getName()
        net = iterm.getNet()
        if iterm.getSigType() in ("POWER", "GROUND"):
            if net is None:
                fail(f"spares: {name}/{pin} is not on a supply net")
            continue
        # The patch drives the listed pins, which check_used_list holds to
        # their nets
        if pin in listed:
            continue
        if iterm.isInputSignal():
            drivers = [] if net is None else [other for other in net.getITerms() if other.isOutputSignal()]
            if net is None or net.getBTerms() or len(drivers) != 1 or \
                    drivers[0].getInst().getMaster().getName() not in ties or \
                    drivers[0].getInst().getId() not in own:
                fail(f"spares: input {name}/{pin} is not tied by its set's tie cell")
            elif not net.isDoNotTouch():
                fail(f"spares: tie net {net.getName()} is not dont_touch")
        elif iterm.isOutputSignal() and net is not None:
            loads = [other for other in net.getITerms() if other.isInputSignal()]
            if master in ties:
                if net.getBTerms() or any(load.getInst().getId() not in own for load in loads):
                    fail(f"spares: tie cell {name} drives cells outside its set")
            elif loads or net.getBTerms():
                fail(f"spares: output {name}/{pin} drives a load")


# Tile

TILE_SIDES = {
    "north": ["pix_in", "pix_ft_in", "res_ft_in", "reset_in", "stall_in", "edge_left", "edge_right",
              "scan_en", "test_mode", "scan_in", "scan_out"],
    "south": ["pix_ft_out", "res_out", "res_ft_out"],
    "west": ["clk", "fwd_cfg_in", "fwd_halo_in", "bwd_halo_out"],
    "east": ["fwd_cfg_out", "fwd_halo_out", "bwd_halo_in"],
}
ROW_CHANNEL_PAIRS = [("pix_ft_out", "pix_in", 61), ("res_out", "res_ft_in", 12)]
COLUMN_CHANNEL_PAIRS = [("fwd_cfg_out", "fwd_cfg_in"), ("fwd_halo_out", "fwd_halo_in"), ("bwd_halo_in", "bwd_halo_out")]


def check_tile(floorplan_path, placed_path):
    floorplan = load(floorplan_path)
    block = load(placed_path)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = die.dx()
    height = die.dy()

    # Outline
    pitch = round(0.048 * dbu)
    offset = round(0.024 * dbu)
    if die.xMin() != 0 or die.yMin() != 0:
        fail("outline: tile origin is not at 0, 0")
    if (width - offset) % pitch != 0:
        fail(f"outline: width {micron(block, width)} um is not 0.024 + 0.048k um")
    row_height = block.getRows()[0].getSite().getHeight()
    core = block.getCoreArea()
    if core.dy() % row_height != 0:
        fail(f"outline: core height {micron(block, core.dy())} um is not a whole number of rows")
    notes.append(f"outline: {micron(block, width):.3f} x {micron(block, height):.3f} um")

    # Starting utilization
    cell_area = 0
    for inst in floorplan.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_WELLTAP" or master.isBlock():
            continue
        cell_area += master.getWidth() * master.getHeight()
    core_area = floorplan.getCoreArea().dx() * floorplan.getCoreArea().dy()
    utilization = cell_area / core_area
    target = float(setting("TILE_START_UTILIZATION") or 0)
    if abs(utilization - target) > 0.01:
        fail(f"utilization: start {utilization:.3f}, target {target}")
    notes.append(f"utilization: start {100 * utilization:.1f}%")

    # Pin sides and layers
    terms = signal_terms(block)
    side_of = {name: side for side, names in TILE_SIDES.items() for name in names}
    for name, term in terms.items():
        boxes = pin_boxes(term)
        if len(boxes) != 1:
            fail(f"pins: {name} has {len(boxes)} shapes")
            continue
        box = boxes[0]
        edge = pin_edge(block, box)
        expected = side_of.get(base_name(name))
        if expected is None:
            fail(f"pins: {name} is not in the pin plan")
        elif edge != expected:
            fail(f"pins: {name} is on the {edge} edge, planned {expected}")
        layer = box.getTechLayer().getName()
        if edge in ("north", "south"):
            if layer != "M5":
                fail(f"pins: {name} on {layer}, planned M5")
            centre = (box.xMin() + box.xMax()) // 2
            if (centre - round(0.012 * dbu)) % pitch != 0:
                fail(f"pins: {name} at x {micron(block, centre)} um is off the M5 tracks")
        elif layer not in ("M4", "M6"):
            fail(f"pins: {name} on {layer}, planned M4 or M6")
    clock = pin_boxes(terms["clk"])[0] if "clk" in terms else None
    if clock is not None and abs(pin_centre(block, clock)[1] - micron(block, height) / 2) > 1.0:
        fail("pins: clk is not at the middle of the west edge")

    # Mirror rule across the row channel
    for source, target, count in ROW_CHANNEL_PAIRS:
        for bit in range(count):
            a = terms.get(f"{source}[{bit}]")
            b = terms.get(f"{target}[{bit}]")
            if a is None or b is None:
                fail(f"pins: pair {source}[{bit}] / {target}[{bit}] is missing")
                continue
            xa = pin_centre(block, pin_boxes(a)[0])[0]
            xb = pin_centre(block, pin_boxes(b)[0])[0]
            if abs(xa + xb - micron(block, width)) > 0.0005:
                fail(f"pins: {source}[{bit}] at {xa} and {target}[{bit}] at {xb} do not mirror")

    # Same height across the column channels
    for source, target in COLUMN_CHANNEL_PAIRS:
        bits = [name for name in terms if base_name(name) == source]
        for name in bits:
            other = terms.get(f"{target}[{bit_index(name)}]")
            if other is None:
                fail(f"pins: {name} has no partner {target}")
                continue
            ya = pin_centre(block, pin_boxes(terms[name])[0])[1]
            yb = pin_centre(block, pin_boxes(other)[0])[1]
            if abs(ya - yb) > 0.0005:
                fail(f"pins: {name} at y {ya} and its partner at {yb} differ")

    # Supply pins and routing layers
    if setting("TILE_MAX_ROUTING_LAYER") != "M6":
        fail(f"layers: tile signal routing ends at {setting('TILE_MAX_ROUTING_LAYER')}, planned M6")
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for box in pin_boxes(term)}
            if layers != {"M6"}:
                fail(f"layers: supply pin {term.getName()} on {sorted(layers)}, planned M6")

    trace_chains(block, 0, 2, r"^$")
    check_spares(block)


# Top

def check_top(placed_path):
    block = load(placed_path)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    tiles_expected = int(setting("NUM_TILES") or 0)

    # Outline
    aspect = die.dx() / die.dy()
    if not 4.5 <= aspect <= 5.5:
        fail(f"outline: die aspect {aspect:.2f}, planned about 5")
    notes.append(f"outline: {micron(block, die.dx()):.3f} x {micron(block, die.dy()):.3f} um, aspect {aspect:.2f}")

    # Tile placement
    tiles = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != "stc_tile":
            continue
        match = re.search(r"gen_tile\W*(\d+)", inst.getName())
        if match is None:
            fail(f"tiles: cannot tell the strip of {inst.getName()}")
            continue
        tiles[int(match.group(1))] = inst
    if sorted(tiles) != list(range(tiles_expected)):
        fail(f"tiles: found strips {sorted(tiles)}, planned 0 to {tiles_expected - 1}")
        return
    half = tiles_expected // 2
    for index, inst in tiles.items():
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"tiles: {inst.getName()} is {inst.getPlacementStatus()}, not fixed")
        planned = "R0" if index < half else "MY"
        if inst.getOrient() != planned:
            fail(f"tiles: {inst.getName()} is {inst.getOrient()}, planned {planned}")
    boxes = {index: bounds(inst) for index, inst in tiles.items()}
    north_y = {box.yMin() for index, box in boxes.items() if index < half}
    south_y = {box.yMin() for index, box in boxes.items() if index >= half}
    if len(north_y) != 1 or len(south_y) != 1:
        fail("tiles: a row is not on one line")
        return
    tile_width = boxes[0].dx()
    tile_height = boxes[0].dy()
    row_channel = micron(block, min(north_y) - (min(south_y) + tile_height))
    if not 0 < row_channel <= 10.0:
        fail(f"channels: row channel {row_channel:.3f} um, planned at most 10")
    columns = [boxes[column].xMin() for column in range(half)]
    for column in range(half):
        if boxes[tiles_expected - 1 - column].xMin() != columns[column]:
            fail(f"tiles: strip {tiles_expected - 1 - column} is not below strip {column}")
    pitches = {columns[column + 1] - columns[column] for column in range(half - 1)}
    if len(pitches) != 1:
        fail(f"tiles: column pitches differ {sorted(micron(block, pitch) for pitch in pitches)}")
    column_channel = micron(block, min(pitches) - tile_width)
    if not 0 < column_channel <= 10.0:
        fail(f"channels: column channel {column_channel:.3f} um, planned at most 10")
    notes.append(f"channels: columns {column_channel:.3f} um, rows {row_channel:.3f} um")

    # Keep-outs between tiles
    channel_boxes = []
    for column in range(half - 1):
        left = columns[column] + tile_width
        channel_boxes.append(odb.Rect(left, min(south_y), columns[column + 1], min(north_y) + tile_height))
    channel_cells = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getMaster().getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        # The clock trunk runs down the centre column channel by plan
        if inst.getName().startswith("clock_"):
            continue
        box = bounds(inst)
        for channel in channel_boxes:
            if box.xMax() > channel.xMin() and box.xMin() < channel.xMax() \
                    and box.yMax() > channel.yMin() and box.yMin() < channel.yMax():
                channel_cells += 1
                fail(f"keep-outs: {inst.getName()} lies in a column channel")
                break
    notes.append(f"keep-outs: {channel_cells} cells in column channels")

    # Top pins
    for term in signal_terms(block).values():
        boxes = pin_boxes(term)
        if not boxes:
            fail(f"pins: {term.getName()} is not placed")
            continue
        edge = pin_edge(block, boxes[0])
        planned = "south" if term.getName().startswith("m_axis_") else "north"
        if edge != planned:
            fail(f"pins: {term.getName()} on the {edge} edge, planned {planned}")

    # Tile chains at the top ports
    for index, inst in tiles.items():
        for bit in range(2):
            chain = 2 * index + bit
            scan_in = inst.findITerm(f"scan_in[{bit}]")
            if scan_in is None or driver_port(scan_in.getNet()) != f"scan_in[{chain}]":
                fail(f"scan: {inst.getName()} scan_in[{bit}] is not fed from scan_in[{chain}]")
            scan_out = inst.findITerm(f"scan_out[{bit}]")
            if scan_out is None or not reaches_port(scan_out.getNet(), f"scan_out[{chain}]"):
                fail(f"scan: {inst.getName()} scan_out[{bit}] does not reach scan_out[{chain}]")

    # Routing layers
    if setting("TOP_MAX_ROUTING_LAYER") != "M7":
        fail(f"layers: top signal routing ends at {setting('TOP_MAX_ROUTING_LAYER')}, planned M7")

    trace_chains(block, 2 * tiles_expected, 4, r"u_reset_sync")
    check_spares(block)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("placed")
    parser.add_argument("--floorplan")
    parser.add_argument("--used-spares", help="spares that an ECO used, as flow/eco/edit.tcl lists them")
    args = parser.parse_args()
    if args.used_spares:
        try:
            used_spares.update(read_used_spares(args.used_spares))
        except SpareListError as error:
            print(f"FAIL: {error}")
            print(f"floorplan targets {args.level}: FAIL (no used-spare list)")
            sys.exit(1)
    if args.level == "tile":
        if args.floorplan is None:
            print("FAIL: the tile check needs --floorplan")
            sys.exit(1)
        check_tile(args.floorplan, args.placed)
    else:
        check_top(args.placed)
    for note in notes:
        print(note)
    for problem in problems:
        print(f"FAIL: {problem}")
    print(f"floorplan targets {args.level}: {'FAIL' if problems else 'PASS'} ({len(problems)} problems)")
    sys.exit(1 if problems else 0)


main()
