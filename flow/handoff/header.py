#!/usr/bin/env python3
"""Copy a hand-off file with a first comment line saying what made it."""

import argparse
import os
import shutil
import sys

COMMENTS = {
    ".lef": ("# ", ""),
    ".sdc": ("# ", ""),
    ".csv": ("# ", ""),
    ".v": ("// ", ""),
    ".lib": ("/* ", " */"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("text")
    args = parser.parse_args()

    extension = os.path.splitext(args.output)[1]
    if extension not in COMMENTS:
        sys.exit(f"header: no comment form for {args.output}")
    opening, closing = COMMENTS[extension]
    if "\n" in args.text or (closing and closing.strip() in args.text):
        sys.exit(f"header: the text for {args.output} can't stand in one comment")

    temporary = args.output + ".part"
    with open(args.source, "rb") as source, open(temporary, "wb") as output:
        output.write(f"{opening}{args.text}{closing}\n".encode())
        shutil.copyfileobj(source, output, 1 << 20)
    os.replace(temporary, args.output)


if __name__ == "__main__":
    main()
