"""Windows of the die that sign-off's DRC runs checked, from their clips

Sign-off's DRC checks a draw of the die's windows and writes each window's
clip as drc/window*.gds. We place each clip on the die's window grid, list
the windows of each run, the running total and the windows that no run
reached, and fail on a window not reached.
"""

import argparse
import glob
import hashlib
import json
import math
import multiprocessing
import os
import re
import sys
import textwrap

import klayout.db as db
import numpy as np

LABEL = "drc windows"
WINDOW_UM = 10

# A clip holds every shape within 0.6 um of its window, whole, and the
# nearest tap cell, which may lie further off
CLIP_MARGIN_UM = 0.6
SHARE_ON_WINDOW = 0.99
NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


def fail(text):
    print(f"{LABEL}: FAIL ({text})")
    sys.exit(1)


def die_grid(folder):
    """Window edges in um from the die outline of the run's layout, as sign-off's note counts them."""
    path = os.path.join(folder, "layout", "final.def")
    units = outline = None
    if os.path.isfile(path):
        with open(path) as file:
            for line in file:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = np.array(re.findall(r"\( (-?\d+) (-?\d+) \)", line), float)
                    outline = (*points.min(0), *points.max(0))
                    break
    if not units or outline is None:
        fail(f"no die outline in {path}")
    left, bottom, right, top = (value / units for value in outline)
    columns, rows = math.ceil((right - left) / WINDOW_UM), math.ceil((top - bottom) / WINDOW_UM)
    return np.linspace(left, right, columns + 1), np.linspace(bottom, top, rows + 1)


def digest(path):
    with open(path, "rb") as file:
        return hashlib.sha256(file.read()).hexdigest()


def run_facts(label, folder):
    """The run's DRC status and failing items, windows drawn, windows on the die and layout inputs."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"{label} has no {path}")
    with open(path) as file:
        report = json.load(file)
    drc = report.get("checks", {}).get("drc")
    if not drc:
        fail(f"{label} ran no drc ({path})")
    failed = [item["name"] for item in drc.get("items", []) if item.get("status") != "pass"]
    notes = [NOTE.search(note) for note in drc.get("notes", [])]
    drawn = [(int(note[1]), int(note[2])) for note in notes if note]
    layout = {name: value for name, value in report.get("inputs", {}).items() if name.endswith((".gds", ".odb"))}
    return drc.get("status"), failed, drawn[0] if drawn else None, layout


def clip_window(job):
    """The window whose clip zone touches the most of the clip's shapes."""
    path, xs, ys = job
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = [shape.bbox() for index in layout.layer_indexes() for shape in top.shapes(index).each()]
    if not boxes:
        return path, None, "holds no shape"
    boxes = np.array([(box.left, box.bottom, box.right, box.top) for box in boxes]) * layout.dbu

    # Count shapes per window with a summed area table of each shape's
    # span of touched windows
    first_column = np.searchsorted(xs[1:] + CLIP_MARGIN_UM, boxes[:, 0], "left")
    last_column = np.searchsorted(xs[:-1] - CLIP_MARGIN_UM, boxes[:, 2], "right") - 1
    first_row = np.searchsorted(ys[1:] + CLIP_MARGIN_UM, boxes[:, 1], "left")
    last_row = np.searchsorted(ys[:-1] - CLIP_MARGIN_UM, boxes[:, 3], "right") - 1
    steps = np.zeros((len(xs), len(ys)))
    for columns, rows, sign in ((first_column, first_row, 1), (last_column + 1, first_row, -1),
                                (first_column, last_row + 1, -1), (last_column + 1, last_row + 1, 1)):
        np.add.at(steps, (columns, rows), sign)
    touched = steps.cumsum(0).cumsum(1)[:-1, :-1]
    best = np.unravel_index(np.argmax(touched), touched.shape)
    second, most = np.sort(touched.ravel())[-2:]
    if most < SHARE_ON_WINDOW * len(boxes) or second == most:
        return path, None, f"fits no one window ({int(most)} of {len(boxes)} shapes on the best)"
    return path, (int(best[0]), int(best[1])), None


def name(window):
    return f"{window[0]},{window[1]}"


def wrapped(windows):
    return textwrap.fill(" ".join(name(window) for window in sorted(windows)), 100, initial_indent="  ",
                         subsequent_indent="  ")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", help="signoff run folders (--out) with drc, LABEL=FOLDER")
    parser.add_argument("--out", help="table of the windows each run checked and of those no run reached")
    parser.add_argument("--def", dest="def_path", help="the top's DEF, which every run must have read")
    parser.add_argument("--allow-unreached", action="store_true", help="list windows not reached without failing")
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()

    runs, grids, problems = [], [], []
    for item in args.runs:
        label, _, folder = item.partition("=")
        if not folder:
            fail(f"'{item}' is not LABEL=FOLDER")
        status, failed, drawn, layout = run_facts(label, folder)
        xs, ys = die_grid(folder)
        total = (len(xs) - 1) * (len(ys) - 1)
        if drawn is None:
            fail(f"{label}: sign-off's drc is {status} ({', '.join(failed) or 'no item failed'}) and notes no windows drawn")
        if drawn[1] != total:
            fail(f"{label}: sign-off counts {drawn[1]} windows, the die outline {total}")
        clips = glob.glob(os.path.join(folder, "drc", "window*.gds"))
        if len(clips) != drawn[0]:
            fail(f"{label}: {len(clips)} clips, but sign-off drew {drawn[0]} windows")
        if status != "pass":
            problems.append(f"{label}: sign-off's drc is {status}: {', '.join(failed) or 'no item failed'}")
        # Sign-off hashes its inputs when it ends, so a run that overlaps a
        # rebuild names the new files. The DEF that it wrote from the
        # database at its start shows what it read.
        layout["layout/final.def of each run"] = digest(os.path.join(folder, "layout", "final.def"))
        if args.def_path and layout["layout/final.def of each run"] != digest(args.def_path):
            fail(f"{label} read another layout than {args.def_path} (its layout/final.def differs)")
        runs.append((label, folder, clips, layout))
        grids.append((tuple(xs), tuple(ys)))
    if len(set(grids)) > 1:
        fail("the runs' dies differ")
    if not all(len(layout) > 1 for *_, layout in runs):
        fail("a run's report names no layout input")
    # A whole sign-off run also names the start database of its [frozen]
    # table, which DRC does not read, so the runs are compared on the
    # inputs that all of them name
    common = set.intersection(*(set(layout) for *_, layout in runs))
    if not any(key.endswith(".gds") for key in common):
        fail("the runs name no GDS input in common")
    layouts = {json.dumps({key: layout[key] for key in common}, sort_keys=True) for *_, layout in runs}
    if len(layouts) > 1:
        fail("the runs checked different layouts")
    for *_, layout in runs:
        for key in set(layout) - common:
            del layout[key]

    jobs = [(path, xs, ys) for _, _, clips, _ in runs for path in clips]
    with multiprocessing.Pool(args.jobs) as pool:
        placed = {path: (window, problem) for path, window, problem in pool.map(clip_window, jobs, chunksize=4)}

    columns, rows = len(xs) - 1, len(ys) - 1
    every = {(column, row) for column in range(columns) for row in range(rows)}
    seen, lines, lists = set(), [], []
    for label, folder, clips, _ in runs:
        windows = set()
        for path in clips:
            window, problem = placed[path]
            if problem:
                fail(f"{label}: clip {path} {problem}")
            windows.add(window)
        if len(windows) != len(clips):
            fail(f"{label}: {len(clips)} clips on {len(windows)} windows")
        new = windows - seen
        seen |= windows
        lines.append(f"{label:<10} {len(windows):>7} {len(new):>4} {len(seen):>6}   {folder}")
        lists.append(f"{label} ({len(windows)} windows):\n{wrapped(windows)}")
        print(f"{label}: {len(windows)} windows, {len(new)} new, {len(seen)} of {len(every)} in all")
    missing = every - seen
    if missing:
        reach = f"{len(missing)} of the {len(every)} windows were not reached by any run:\n{wrapped(missing)}"
        print(f"not reached: {' '.join(name(window) for window in sorted(missing))}")
    else:
        reach = f"Every one of the {len(every)} windows was checked by at least one run."

    if args.out:
        digests = json.loads(next(iter(layouts)))
        with open(args.out, "w") as out:
            out.write("# Generated by flow/checks/drc_windows.py from the window clips (drc/window*.gds) of sign-off's DRC runs\n\n")
            out.write(f"Die {xs[-1] - xs[0]:.3f} x {ys[-1] - ys[0]:.3f} um, in {columns} columns and {rows} rows of windows,"
                      f" {len(every)} in all, as sign-off's note counts them. A window is named by its column and row"
                      f" from the lower left, each {xs[1] - xs[0]:.3f} x {ys[1] - ys[0]:.3f} um.\n\n")
            out.write("Layout of every run (sha256), as its report names it and as it read it\n")
            out.write("".join(f"  {path} {digest}\n" for path, digest in sorted(digests.items())))
            out.write("\nrun        windows  new  total   folder\n" + "\n".join(lines) + "\n\n")
            out.write(reach + "\n\n")
            out.write("Windows of each run\n\n" + "\n\n".join(lists) + "\n")

    for problem in problems:
        print(f"FAIL: {problem}")
    runs_text = f"{len(runs)} run{'s' * (len(runs) != 1)}"
    if problems:
        fail(f"sign-off's drc failed in {len(problems)} of {len(runs)} runs")
    if missing and not args.allow_unreached:
        fail(f"{len(missing)} of {len(every)} windows not reached by {runs_text}")
    if missing:
        print(f"{LABEL}: PARTIAL ({len(missing)} of {len(every)} windows not reached by {runs_text}, as allowed)")
    else:
        print(f"{LABEL}: PASS (all {len(every)} windows checked by {runs_text})")


if __name__ == "__main__":
    main()
