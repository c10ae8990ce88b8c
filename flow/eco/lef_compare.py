#!/usr/bin/env python3
"""Compare two abstracts of one macro: every pin block and the rest, in any pin order."""

import re
import sys

LABEL = "eco lef"
PIN = re.compile(r"^  PIN (\S+)\n.*?^  END \1\n", re.M | re.S)


def read(path):
    with open(path) as stream:
        text = "".join(line for line in stream if not line.startswith("#"))
    pins = {match.group(1): match.group(0) for match in PIN.finditer(text)}
    if not pins:
        print(f"{LABEL}: FAIL ({path} holds no pin)")
        sys.exit(1)
    return pins, PIN.sub("", text)


def main():
    reference, candidate = sys.argv[1:3]
    old_pins, old_rest = read(reference)
    new_pins, new_rest = read(candidate)
    problems = [f"pin {name} only in {reference}" for name in sorted(old_pins.keys() - new_pins.keys())]
    problems += [f"pin {name} only in {candidate}" for name in sorted(new_pins.keys() - old_pins.keys())]
    problems += [f"pin {name} differs" for name in sorted(old_pins.keys() & new_pins.keys())
                 if old_pins[name] != new_pins[name]]
    if old_rest != new_rest:
        problems.append("the macro's text outside the pins differs (outline, obstructions or properties)")
    for problem in problems[:20]:
        print(f"FAIL: {problem}")
    if problems:
        print(f"{LABEL}: FAIL ({len(problems)} differences)")
        sys.exit(1)
    print(f"{LABEL}: PASS ({len(new_pins)} pins and the rest of the abstract as in {reference}, in any pin order)")


if __name__ == "__main__":
    main()
