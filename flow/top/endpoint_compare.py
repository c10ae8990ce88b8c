#!/usr/bin/env python3
"""Endpoint slack of the top's stages side by side, from flow/top/endpoint_slack.tcl"""

import argparse
import re
import sys

FIELDS = ("check", "corner", "endpoint", "startpoint", "slack", "arrival", "launch", "required")


def read_signoff(path, check_kept):
    """Per-endpoint slack from sign-off's sta.tsv of one mode and corner (ns)"""
    rows = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            parts = line.rstrip("\n").split("\t")
            if parts[0] != "slack":
                continue
            if len(parts) != 7 or parts[1] not in ("max", "min"):
                sys.exit(f"FAIL: {path}:{number}: unparsed slack line: {line.rstrip()}")
            check = "setup" if parts[1] == "max" else "hold"
            if check != check_kept:
                continue
            rows[(check, parts[5])] = {"check": check, "endpoint": parts[5], "startpoint": parts[6],
                                       "slack": 1000.0 * float(parts[4])}
    if not rows:
        sys.exit(f"FAIL: {path} holds no slack line")
    return rows


def read_stage(path):
    rows = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            parts = line.split()
            if len(parts) != len(FIELDS):
                sys.exit(f"FAIL: {path}:{number}: unparsed line: {line.rstrip()}")
            row = dict(zip(FIELDS, parts))
            for key in ("slack", "arrival", "launch", "required"):
                row[key] = float(row[key])
            rows[(row["check"], row["endpoint"])] = row
    if not rows:
        sys.exit(f"FAIL: {path} holds no endpoint")
    return rows


def path_class(startpoint, endpoint):
    start = startpoint.split("/")[0]
    end = endpoint.split("/")[0]
    if re.match(r"scan_in|scan_en|test_mode", start) or re.match(r"scan_out", end):
        return "scan ports"
    if start.startswith("s_axis") or end.startswith("s_axis"):
        return "north ports"
    if start.startswith("m_axis") or end.startswith("m_axis"):
        return "south ports"
    if start == "rst_n":
        return "reset port"
    if end.startswith("gen_tile") and start.startswith("gen_tile"):
        return "tile to tile"
    if end.startswith("gen_tile"):
        return "into tiles"
    if start.startswith("gen_tile"):
        return "out of tiles"
    if endpoint.endswith("/SI"):
        return "strip scan"
    return "strip registers"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stages", nargs="+", help="LABEL=FILE, earliest first")
    parser.add_argument("--signoff", nargs=2, metavar=("SETUP_TSV", "HOLD_TSV"),
                        help="sign-off's sta.tsv of the setup corner and of the hold corner, as a last column")
    parser.add_argument("--flat", nargs=2, metavar=("SETUP_FILE", "HOLD_FILE"),
                        help="the flat cluster's endpoint slack at SS and at FF (make flat-endpoints), as a last column")
    parser.add_argument("--by", help="stage whose worst endpoints are listed (default: the last of the stages)")
    parser.add_argument("--worst", type=int, default=10, help="endpoints a class and check")
    parser.add_argument("--moved", type=float, default=5.0, help="change counted as a move between stages (ps)")
    args = parser.parse_args()
    stages = []
    for item in args.stages:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"FAIL: stage '{item}' is not LABEL=FILE")
        stages.append((label, read_stage(path)))
    if args.signoff:
        signoff = read_signoff(args.signoff[0], "setup")
        signoff.update(read_signoff(args.signoff[1], "hold"))
        stages.append(("signoff", signoff))
    if args.flat:
        flat = {key: row for key, row in read_stage(args.flat[0]).items() if key[0] == "setup"}
        flat.update({key: row for key, row in read_stage(args.flat[1]).items() if key[0] == "hold"})
        stages.append(("flat", flat))
    by = args.by or stages[-1 - bool(args.signoff) - bool(args.flat)][0]
    if by not in [label for label, _ in stages]:
        sys.exit(f"FAIL: no stage {by}")
    last = dict(stages)[by]

    # Endpoints of the last stage by class, worst first
    classes = {}
    for key, row in last.items():
        classes.setdefault((row["check"], path_class(row["startpoint"], row["endpoint"])), []).append(key)
    labels = [label for label, _ in stages]
    print("slack by stage (ps); change from the first stage to the last split into launch, data and capture")
    print(f"{'check':6} {'class':16} {'endpoint':60} " + " ".join(f"{label:>9}" for label in labels)
          + f" {'launch':>7} {'data':>7} {'capture':>7}")
    missing = 0
    for (check, name), keys in sorted(classes.items()):
        for key in sorted(keys, key=lambda key: last[key]["slack"])[:args.worst]:
            row = last[key]
            values = []
            for _, rows in stages:
                values.append(f"{rows[key]['slack']:9.1f}" if key in rows else f"{'-':>9}")
            first = stages[0][1].get(key)
            if first is None:
                missing += 1
                parts = ["-", "-", "-"]
            elif "launch" not in first or "launch" not in row:
                parts = ["-", "-", "-"]
            else:
                launch = row["launch"] - first["launch"]
                data = (row["arrival"] - row["launch"]) - (first["arrival"] - first["launch"])
                capture = row["required"] - first["required"]
                parts = [f"{launch:+.1f}", f"{data:+.1f}", f"{capture:+.1f}"]
            print(f"{check:6} {name:16} {key[1][:60]:60} " + " ".join(values)
                  + f" {parts[0]:>7} {parts[1]:>7} {parts[2]:>7}")

    # Largest change between consecutive stages, on the endpoints both hold
    print()
    for (label_a, rows_a), (label_b, rows_b) in zip(stages, stages[1:]):
        for check in ("setup", "hold"):
            common = [key for key in rows_b if key[0] == check and key in rows_a]
            if not common:
                print(f"{label_a} to {label_b}, {check}: no endpoint in both")
                continue
            changes = sorted(rows_b[key]["slack"] - rows_a[key]["slack"] for key in common)
            moved = sum(1 for change in changes if abs(change) > args.moved)
            print(f"{label_a} to {label_b}, {check}: {len(common)} endpoints, change from {changes[0]:+.1f} "
                  f"to {changes[-1]:+.1f} ps, median {changes[len(changes) // 2]:+.1f} ps, "
                  f"{moved} moved by more than {args.moved:g} ps")
    if missing:
        print(f"{missing} listed endpoints are not in the first stage's file")


if __name__ == "__main__":
    main()
