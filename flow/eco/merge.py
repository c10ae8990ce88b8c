#!/usr/bin/env python3
"""Splice the changed nets' routes from the scratch route into the edited DEF."""

import argparse
import re
import sys


def net_entries(text, path):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS")
    if start < 0 or end < 0:
        sys.exit(f"merge: {path} has no NETS section")
    head, body, tail = text[:start], text[start:end], text[end:]
    parts = re.split(r"\n(?=\s*- )", body)
    entries = {}
    order = []
    for part in parts[1:]:
        name = part.split()[1]
        entries[name] = part
        order.append(name)
    return head, parts[0], entries, order, tail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("changed")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.changed) as stream:
        changed = [line.strip() for line in stream if line.strip()]
    with open(args.edited) as stream:
        head, opening, edited, order, tail = net_entries(stream.read(), args.edited)
    with open(args.routed) as stream:
        _, _, routed, _, _ = net_entries(stream.read(), args.routed)

    for name in changed:
        if name not in edited:
            sys.exit(f"merge: changed net {name} is not in {args.edited}")
        if name not in routed:
            sys.exit(f"merge: changed net {name} was not routed in {args.routed}")
        edited[name] = routed[name]

    with open(args.output, "w") as stream:
        stream.write(head + opening + "".join("\n" + edited[name] for name in order) + tail)
    wired = sum(1 for name in changed if "+ ROUTED" in routed[name])
    print(f"eco merge: {len(changed)} changed nets spliced, {wired} with wires, {len(order) - len(changed)} held as written")


if __name__ == "__main__":
    main()
