#!/usr/bin/env python3
"""Top-level header of two RTL folders compared"""

import argparse
import re
import sys
from pathlib import Path


def header(folder, top):
    path = folder / f"{top}.sv"
    if not path.is_file():
        sys.exit(f"ports: {path} is missing")
    text = re.sub(r"//[^\n]*", "", path.read_text())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    match = re.search(r"\bmodule\s+" + top + r"\b(.*?\));", text, re.DOTALL)
    if not match:
        sys.exit(f"ports: no header of module {top} in {path}")
    return " ".join(match.group(1).split())


def declarations(text):
    return [part.strip() for part in re.split(r"[,(]", text) if part.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=Path)
    parser.add_argument("design", type=Path)
    parser.add_argument("--top", default="ncm")
    args = parser.parse_args()

    reference = header(args.reference, args.top)
    design = header(args.design, args.top)
    if reference != design:
        expected = declarations(reference)
        found = declarations(design)
        for index, (left, right) in enumerate(zip(expected, found)):
            if left != right:
                sys.exit(f"ports: FAIL header of {args.top} differs at item {index + 1}: "
                         f"reference '{left}', design '{right}'")
        sys.exit(f"ports: FAIL header of {args.top} has {len(found)} items, reference {len(expected)}")
    count = len(re.findall(r"\b(input|output|inout)\b", reference))
    print(f"ports: {args.top} has the same parameters and {count} ports in both folders")


if __name__ == "__main__":
    main()
