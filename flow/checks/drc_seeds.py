"""Seeds of sign-off's DRC whose draws of windows together cover the die

Sign-off's DRC checks a draw of the die's windows, ranked by a hash of the
design, the seed and the window, and weighted by the window's signal shapes
(`signoff help decks`). We count the routed top's signal shapes per window,
predict each seed's draw and choose seeds by greedy set cover. Coverage is
taken from the runs themselves, by drc_windows.py.
"""

import argparse
import hashlib
import math
import multiprocessing
import os
import re
import sys
import tempfile

import numpy as np
import odb

LABEL = "drc seeds"

# Sign-off's draw, as `signoff help decks` gives it: windows of 10 um, of
# which a fifth are checked a run, and at least 36
WINDOW_UM = 10
DRAW_SHARE = 5
DRAW_AT_LEAST = 36
PATH_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW")


def fail(text):
    print(f"{LABEL}: FAIL ({text})")
    sys.exit(1)


def grid(block):
    """Window edges in um, as sign-off's note counts the windows."""
    die, units = block.getDieArea(), block.getDbUnitsPerMicron()
    left, bottom, right, top = (value / units for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    columns, rows = math.ceil((right - left) / WINDOW_UM), math.ceil((top - bottom) / WINDOW_UM)
    return np.linspace(left, right, columns + 1), np.linspace(bottom, top, rows + 1)


def via_shapes(block):
    """Each via's box corners, and its two routing layers."""
    vias = {}
    for via in list(block.getDataBase().getTech().getVias()) + list(block.getVias()):
        corners = [(box.xMin(), box.yMin()) for box in via.getBoxes()]
        vias[via.getName()] = (corners, via.getBottomLayer().getName(), via.getTopLayer().getName())
    return vias


def layer_widths(block):
    """Width along and across each routing layer's direction."""
    widths = {}
    for layer in block.getDataBase().getTech().getLayers():
        if layer.getType() == "ROUTING":
            width = layer.getWidth()
            widths[layer.getName()] = (width, max(width, layer.getWrongWayWidth()), layer.getDirection() == "VERTICAL")
    return widths


def point(word, last):
    values = word[1:-1].split()
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return x, y, int(values[2]) if len(values) > 2 else None


def segment_corner(widths, low, high):
    """Lower left corner of a segment's box, its ends extended by half its width unless given."""
    width, wrong_way, vertical = widths
    upright = low[0] == high[0]
    half = (width if upright == vertical else wrong_way) // 2
    low, high = sorted([low, high], key=lambda end: end[:2])
    extension = half if low[2] is None else low[2]
    return (low[0] - half, low[1] - extension) if upright else (low[0] - extension, low[1] - half)


def net_corners(entry, widths, vias):
    """Lower left corners of a routed net's segments, patches and via boxes."""
    corners, layer, last, joined = [], None, None, True
    words = iter(re.findall(r"\([^)]*\)|[^\s()]+", entry))
    for word in words:
        if word in PATH_STARTS:
            layer, last, joined = next(words), None, True
        elif layer is None:
            continue
        elif word in ("+", ";"):
            layer = None
        elif word[0] == "(":
            end = point(word, last)
            if last and joined and end[:2] != last[:2]:
                if end[0] != last[0] and end[1] != last[1]:
                    fail(f"a slanted segment in {entry.split()[0]}")
                corners.append(segment_corner(widths[layer], last, end))
            last, joined = end, True
        elif word == "RECT":
            x0, y0, x1, y1 = map(int, next(words)[1:-1].split())
            corners.append((last[0] + min(x0, x1), last[1] + min(y0, y1)))
        elif word == "VIRTUAL":
            joined = False
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            next(words)
        elif word != "TAPER":
            if word not in vias:
                fail(f"unknown word {word} in the wires of {entry.split()[0]}")
            shapes, bottom, top = vias[word]
            corners += [(last[0] + x, last[1] + y) for x, y in shapes]
            layer, last = (top if layer == bottom else bottom), (*last[:2], None)
    return corners


def signal_shapes(block):
    """Signal shapes per window, from the DEF that the database writes."""
    if any(net.getSWires() for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")):
        fail("a signal net has special wiring, which this count leaves out")
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "top.def")
        odb.write_def(block, path)
        with open(path) as file:
            text = file.read()
    if re.search(r"^FILLS [1-9]", text, re.M) or "NONDEFAULTRULE" in text:
        fail("the DEF holds fill or non-default rules, which this count leaves out")
    nets = re.search(r"^NETS \d+ ;$(.*?)^END NETS$", text, re.M | re.S)
    if not nets:
        fail("the DEF has no NETS section")
    widths, vias, corners = layer_widths(block), via_shapes(block), []
    for entry in re.split(r"^\s*- ", nets[1], flags=re.M)[1:]:
        if not re.search(r"\+ USE (POWER|GROUND)\b", entry):
            corners += net_corners(entry, widths, vias)
    if not corners:
        fail("no routed signal shape in the DEF")
    units = block.getDbUnitsPerMicron()
    corners = np.array(corners) / units
    xs, ys = grid(block)
    return np.histogram2d(corners[:, 0], corners[:, 1], (xs, ys))[0].ravel()


def places(design, seed, shapes, squares):
    """Place of each window in the seed's draw, the windows in sign-off's order."""
    base = hashlib.sha256(f"{design} {seed} ".encode())
    digests = bytearray()
    for square in squares:
        hashed = base.copy()
        hashed.update(square)
        digests += hashed.digest()[:6]
    draws = np.frombuffer(bytes(digests), np.uint8).reshape(-1, 6) @ 256.0 ** np.arange(5, -1, -1) + 1
    # A window with no signal shape still weighs a hundredth of the fullest
    ranks = -np.log(draws / 2 ** 48) / (shapes + shapes.max() / 100 + 1)
    order = np.empty(len(ranks), int)
    order[np.argsort(ranks, kind="stable")] = np.arange(len(ranks))
    return order


def mask(flags):
    """Bit i set for window i."""
    return int.from_bytes(np.packbits(flags, bitorder="little").tobytes(), "little")


def seed_masks(job):
    """(windows within the margin, windows drawn) of each seed."""
    design, seeds, shapes, squares, draw, margin = job
    found = []
    for seed in seeds:
        order = places(design, seed, shapes, squares)
        found.append((mask(order < draw - margin), mask(order < draw)))
    return found


def names(bits, rows):
    """Names of a mask's windows: column and row from the lower left."""
    return " ".join(f"{index // rows},{index % rows}" for index in range(bits.bit_length()) if bits >> index & 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database", help="the routed top, as sign-off's files.odb")
    parser.add_argument("--design", default="cesme_stc", help="the design's top, as sign-off names it")
    parser.add_argument("--seeds", type=int, default=200000, help="seeds 1 to this are searched")
    parser.add_argument("--margin", type=int, default=16, help="places before the end of the draw a window must rank")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--have", type=int, nargs="*", default=[], help="seeds run before, whose windows count as checked")
    parser.add_argument("--show", type=int, nargs="*", default=[], help="print these seeds' predicted windows and stop")
    parser.add_argument("--out", help="the chosen seeds, on one line")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        fail(f"database {args.database} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()
    xs, ys = grid(block)
    rows = len(ys) - 1
    shapes = signal_shapes(block)
    total = shapes.size
    # Sign-off hashes each window as its Python tuple of column and row
    squares = [str(square).encode() for square in np.ndindex(len(xs) - 1, rows)]
    draw = max(DRAW_AT_LEAST, math.ceil(total / DRAW_SHARE))
    print(f"{LABEL}: {len(xs) - 1} x {len(ys) - 1} = {total} windows of {xs[1] - xs[0]:.3f} x {ys[1] - ys[0]:.3f} um, "
          f"{draw} drawn a run, {int(shapes.min())} to {int(shapes.max())} signal shapes a window")

    if args.show:
        for seed in args.show:
            print(f"seed {seed}: {names(seed_masks((args.design, [seed], shapes, squares, draw, 0))[0][1], rows)}")
        return

    have = set(args.have)
    seeds = [seed for seed in range(1, args.seeds + 1) if seed not in have]
    chunks = [(args.design, seeds[start::args.jobs], shapes, squares, draw, args.margin) for start in range(args.jobs)]
    chunks.append((args.design, sorted(have), shapes, squares, draw, args.margin))
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        parts = pool.map(seed_masks, chunks)
    safe, drawn = {}, {}
    for chunk, part in zip(chunks, parts):
        for seed, (inside, plain) in zip(chunk[1], part):
            safe[seed], drawn[seed] = inside, plain

    # Greedy set cover on windows that rank well inside the draw, then on
    # any place in it for windows that no seed ranks so well
    left, chosen = (1 << total) - 1, []
    for seed in have:
        left &= ~drawn[seed]
    for masks in (safe, drawn):
        while left:
            best = max(seeds, key=lambda seed: ((masks[seed] & left).bit_count(), -seed))
            if not masks[best] & left:
                break
            chosen.append((best, masks[best] & left))
            left &= ~masks[best]
        if left:
            print(f"windows that no seed ranks within {draw - args.margin} of its draw: {names(left, rows)}")

    # Windows that only one seed of the list draws
    sole = {}
    for seed, _ in chosen:
        others = 0
        for other in [*have, *(each for each, _ in chosen if each != seed)]:
            others |= drawn[other]
        sole[seed] = drawn[seed] & ~others

    print("seed    new  total  last place of a new window  windows no other seed draws")
    covered = 0
    for seed in sorted(have):
        print(f"{seed:<7} {(drawn[seed] & ~covered).bit_count():>4} {(covered := covered | drawn[seed]).bit_count():>6}  run before")
    for seed, new in chosen:
        covered |= new
        order = places(args.design, seed, shapes, squares)
        last = max(order[index] for index in range(total) if new >> index & 1)
        print(f"{seed:<7} {new.bit_count():>4} {covered.bit_count():>6}  {last + 1:>26}  {sole[seed].bit_count():>27}")
    if left:
        fail(f"{left.bit_count()} windows are in no draw of seeds 1 to {args.seeds}: {names(left, rows)}")

    if not chosen:
        print(f"{LABEL}: the {len(have)} runs before cover all {total} windows, no seed more")
        if args.out:
            with open(args.out, "w") as stream:
                stream.write("\n")
        return

    # The seed with the most windows of its own goes last, so that the
    # bad-input run, which drops the last run, leaves windows unchecked
    last = max((seed for seed, _ in chosen), key=lambda seed: sole[seed].bit_count())
    listed = [seed for seed, _ in chosen if seed != last] + [last]
    before = f" beside {len(have)} run before" if have else ""
    print(f"{LABEL}: {len(chosen)} seeds{before} cover all {total} windows; the last, {last}, alone draws {names(sole[last], rows)}")
    print(f"DRC_SEEDS = {' '.join(map(str, listed))}")
    if args.out:
        with open(args.out, "w") as out:
            out.write(" ".join(map(str, listed)) + "\n")


if __name__ == "__main__":
    main()
