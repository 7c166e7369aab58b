#!/usr/bin/env python3
"""Gold sequence jump-ahead table"""

import argparse
import re
import sys

FIRST = 1600 + 218
COUNT = 4


def x1_bits(length):
    x1 = [1] + [0] * 30
    while len(x1) < length:
        k = len(x1) - 31
        x1.append(x1[k + 3] ^ x1[k])
    return x1


def x2_masks(length):
    # Each x2 bit as the set of c_init bits it is the parity of
    x2 = [1 << i for i in range(31)]
    while len(x2) < length:
        k = len(x2) - 31
        x2.append(x2[k + 3] ^ x2[k + 2] ^ x2[k + 1] ^ x2[k])
    return x2


def table_lines():
    x1 = x1_bits(FIRST + COUNT)
    x2 = x2_masks(FIRST + COUNT)
    constant = 0
    for j in range(COUNT):
        constant |= x1[FIRST + j] << j
    lines = [f"  localparam logic [{COUNT - 1}:0] X1_BITS = {COUNT}'b{constant:0{COUNT}b};"]
    for j in range(COUNT):
        lines.append(f"  localparam logic [30:0] X2_MASK{j} = 31'h{x2[FIRST + j]:08x};")
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="Print the x1 bits and x2 parity masks of c(218) to c(221) for rtl/ncm_gold_jump.sv."
    )
    parser.add_argument("--check", metavar="FILE", help="compare with the table in FILE")
    args = parser.parse_args()

    lines = table_lines()
    if not args.check:
        print("\n".join(lines))
        return 0

    with open(args.check, encoding="utf-8") as handle:
        text = handle.read()
    found = [line for line in text.splitlines() if re.match(r"\s*localparam logic \[\d+:0\] X[12]_", line)]
    if found != lines:
        print(f"gold masks: {args.check} differs from the generated table")
        print("\n".join(lines))
        return 1
    print(f"gold masks: {args.check} matches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
