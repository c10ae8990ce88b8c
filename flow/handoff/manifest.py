#!/usr/bin/env python3
"""List the hand-off files with their sizes, SHA-256 digests and contents."""

import argparse
import csv
import hashlib
import io
import os
import re
import sys

CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}

# What each file holds, by name. A file that matches none stops the manifest,
# so the table follows the hand-off.
CONTENTS = [
    (r"(\w+)\.gds", "{0} layout of the final database, with filler, decap and tap cells and no metal fill"),
    (r"(\w+)\.lef", "{0} abstract: signal and supply pins, obstructions on every layer it uses"),
    (r"(\w+)_(ss|tt|ff)\.lib", "{0} timing view at {1}"),
    (r"(\w+)_(ss|tt|ff)_early\.lib", "{0} timing view at {1} for the early analysis: earliest clock to output, "
                                    "input to output and clock insertion"),
    (r"(\w+)_lvs\.v", "{0} netlist for LVS, with supply pins and physical cells"),
    (r"(\w+)\.v", "{0} logical netlist, without physical cells or supply pins"),
    (r"(\w+)_(func|shift)\.sdc", "{0} constraints of {1} mode, standalone"),
    (r"(\w+)_(ss|ff)\.spef", "{0} parasitics for {1}. The kit has one set of extraction rules, so one "
                             "extraction serves SS and FF, and the two files hold the same data"),
    (r"(\w+)_pin_plan\.csv", "{0} pin plan, one row per pin"),
    (r"flat/flat_timing_(\w+)_(SS|FF)\.rpt", "flat cluster setup and hold paths, {0} mode at {1}"),
    (r"flat/flat_classes_(SS|FF)\.rpt", "flat cluster timing by class of path at {0}"),
    (r"flat/flat_classes_(\w+)_(SS|FF)\.rpt", "flat cluster timing by class of path, {0} mode at {1}"),
]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def content(name):
    for pattern, text in CONTENTS:
        match = re.fullmatch(pattern, name)
        if match:
            words = [CORNERS.get(word, word) for word in match.groups()]
            return text.format(*words)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="hand-off folder; names are listed from it")
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    rows = []
    for path in args.files:
        name = os.path.relpath(path, args.root)
        if not os.path.isfile(path):
            sys.exit(f"manifest: {path} is missing")
        text = content(name)
        if text is None:
            sys.exit(f"manifest: no entry for {name} in flow/handoff/manifest.py")
        rows.append({"file": name, "bytes": os.path.getsize(path), "sha256": digest(path), "content": text})

    output = io.StringIO()
    output.write("# Hand-off files of Cesme-STC, written by flow/handoff/manifest.py (make handoff)\n")
    writer = csv.DictWriter(output, fieldnames=["file", "bytes", "sha256", "content"], lineterminator="\n")
    writer.writeheader()
    writer.writerows(sorted(rows, key=lambda row: row["file"]))
    with open(args.out + ".tmp", "w") as stream:
        stream.write(output.getvalue())
    os.replace(args.out + ".tmp", args.out)
    print(f"manifest: {len(rows)} files, {sum(row['bytes'] for row in rows) / 1e6:.1f} MB")


if __name__ == "__main__":
    main()
