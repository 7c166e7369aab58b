#!/usr/bin/env python3
"""Renamed copy of an RTL folder"""

import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("prefix", help="text put before every module name")
    parser.add_argument("source", type=Path, help="RTL folder")
    parser.add_argument("output", type=Path, help="folder for the renamed copy")
    args = parser.parse_args()

    files = sorted(args.source.glob("*.sv"))
    if not files:
        sys.exit(f"prefix: no .sv file in {args.source}")

    # Find the modules that the folder defines
    texts = {path.name: path.read_text() for path in files}
    names = []
    for name, text in texts.items():
        found = MODULE.findall(text)
        if not found:
            sys.exit(f"prefix: {name} defines no module")
        names.extend(found)
    if len(set(names)) != len(names):
        sys.exit("prefix: a module is defined twice")

    # Rename every whole-word use, longest names first
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    args.output.mkdir(parents=True, exist_ok=True)
    for old in args.output.glob("*.sv"):
        old.unlink()
    uses = 0
    for name, text in texts.items():
        renamed, count = pattern.subn(lambda match: args.prefix + match.group(1), text)
        uses += count
        (args.output / name).write_text(renamed)

    print(f"prefix: {len(names)} modules of {args.source} renamed {args.prefix}NAME "
          f"({uses} uses in {len(files)} files) into {args.output}")


if __name__ == "__main__":
    main()
