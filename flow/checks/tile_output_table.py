#!/usr/bin/env python3
"""Sign-off's slack beside flat timing's on every path that starts at a tile output"""

import argparse
import re
import statistics
import sys

CLASSES = (("links", r"(fwd_cfg|fwd_halo|bwd_halo)_out"), ("row feedthroughs", r"(pix_ft|res_ft)_out"),
           ("results", r"res_out"))
TILE = re.compile(r"^(gen_tile\[\d+\]\.u_tile)/")


def path_class(through):
    port = through.split("/", 1)[1]
    for name, pattern in CLASSES:
        if re.match(pattern, port):
            return name
    return None


def destination(endpoint):
    """A path into a tile ends at the tile's input pin in sign-off, and at a register inside it in flat timing."""
    match = TILE.match(endpoint)
    return match.group(1) if match else endpoint


def read_signoff(path, check):
    rows = {}
    kind = "max" if check == "setup" else "min"
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            parts = line.rstrip("\n").split("\t")
            if parts[0] != "slack":
                continue
            if len(parts) != 7 or parts[1] not in ("max", "min"):
                sys.exit(f"FAIL: {path}:{number}: unparsed slack line: {line.rstrip()}")
            if parts[1] != kind or not TILE.match(parts[6]) or not path_class(parts[6]):
                continue
            key = (parts[6], destination(parts[5]))
            slack = 1000.0 * float(parts[4])
            rows[key] = min(slack, rows.get(key, slack))
    if not rows:
        sys.exit(f"FAIL: {path} holds no {check} path from a tile output")
    return rows


def read_flat(path, check):
    rows = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            parts = line.split()
            if len(parts) != 5 or parts[0] != check:
                sys.exit(f"FAIL: {path}:{number}: unparsed line: {line.rstrip()}")
            key = (parts[2], destination(parts[3]))
            slack = float(parts[4])
            rows[key] = min(slack, rows.get(key, slack))
    if not rows:
        sys.exit(f"FAIL: {path} holds no path")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", nargs=2, required=True, metavar=("SS_TSV", "FF_TSV"),
                        help="sign-off's sta.tsv of func at SS (setup) and at FF (hold)")
    parser.add_argument("--flat", nargs=2, required=True, metavar=("SS_FILE", "FF_FILE"),
                        help="flow/checks/flat_tile_outputs.tcl at SS and at FF")
    parser.add_argument("--label", required=True, help="run of both")
    parser.add_argument("--worst", type=int, default=5, help="paths listed a class and check")
    args = parser.parse_args()

    print(f"Paths from tile outputs, run {args.label}: sign-off's slack beside flat timing's (ps)")
    print(f"{'check':6} {'class':17} {'paths':>5} {'signoff':>8} {'flat':>8} {'flat-signoff':>20} {'median':>7}")
    listed = []
    for check, signoff_file, flat_file in (("setup", args.signoff[0], args.flat[0]),
                                           ("hold", args.signoff[1], args.flat[1])):
        signoff = read_signoff(signoff_file, check)
        flat = read_flat(flat_file, check)
        missing = sorted(key for key in signoff if key not in flat)
        if missing:
            sys.exit(f"FAIL: {len(missing)} {check} paths of sign-off have no flat path, first {missing[0]}")
        for name, _ in CLASSES:
            keys = [key for key in signoff if path_class(key[0]) == name]
            if not keys:
                sys.exit(f"FAIL: no {check} path of class {name}")
            differences = sorted((flat[key] - signoff[key], key) for key in keys)
            print(f"{check:6} {name:17} {len(keys):5d} {min(signoff[key] for key in keys):8.1f} "
                  f"{min(flat[key] for key in keys):8.1f} {differences[0][0]:+9.1f} to {differences[-1][0]:+8.1f} "
                  f"{statistics.median(difference for difference, _ in differences):+7.1f}")
            for key in sorted(keys, key=lambda key: signoff[key])[:args.worst]:
                listed.append(f"{check:6} {name:17} {key[0]:34} {key[1]:40} {signoff[key]:8.1f} {flat[key]:8.1f}")
    print()
    print(f"{'check':6} {'class':17} {'tile output':34} {'destination':40} {'signoff':>8} {'flat':>8}")
    print("\n".join(listed))


if __name__ == "__main__":
    main()
