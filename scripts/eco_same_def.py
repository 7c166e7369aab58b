#!/usr/bin/env python3
# Two DEF files with the same content

import sys


def content(path):
    with open(path) as stream:
        return [line for line in stream if not line.startswith("#")]


first, second = sys.argv[1:3]
print("same def: %s against %s" % (first, second), flush=True)
a = content(first)
b = content(second)
if a != b:
    line = next((index for index, (x, y) in enumerate(zip(a, b)) if x != y), min(len(a), len(b)))
    print("same def: FAIL  they part at content line %d of %d and %d" % (line + 1, len(a), len(b)))
    sys.exit(1)
print("same def: pass  %d lines alike" % len(a))
