#!/usr/bin/env python3
# Timing arcs of a block's Liberty view

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


def fail(message):
    print(f"liberty_arcs: {message}", file=sys.stderr)
    sys.exit(1)


# Read each pin's arcs: related pin, timing type and the largest table value
def read_arcs(path):
    arcs = defaultdict(dict)
    pin = None
    arc = None
    depth = 0
    pin_depth = None
    with open(path) as liberty:
        for line in liberty:
            text = line.strip()
            found = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
            if found:
                pin = found.group(1).replace("\\", "")
                pin_depth = depth
                arcs.setdefault(pin, {})
            elif pin and text.startswith("timing()") or pin and text.startswith("timing ()"):
                arc = {"related": "", "type": "combinational", "values": []}
            elif arc is not None:
                found = re.match(r'related_pin\s*:\s*"?([^";]+)"?', text)
                if found:
                    arc["related"] = found.group(1).replace("\\", "")
                found = re.match(r"timing_type\s*:\s*(\w+)", text)
                if found:
                    arc["type"] = found.group(1)
                for number in re.findall(r"-?\d+\.\d+(?:e-?\d+)?", text) if "values" in text or text.startswith('"') else []:
                    arc["values"].append(float(number))
            depth += text.count("{") - text.count("}")
            if arc is not None and depth <= pin_depth + 1 and "}" in text:
                key = (arc["related"], arc["type"])
                largest = max(arc["values"]) if arc["values"] else None
                previous = arcs[pin].get(key)
                arcs[pin][key] = largest if previous is None else max(previous, largest)
                arc = None
            if pin is not None and depth <= pin_depth:
                pin = None
    if not arcs:
        fail(f"{path} holds no pins")
    return arcs


def bus(name):
    return re.sub(r"\[\d+\]", "[*]", name)


# Fold bus bits into one row with the range of their values
def fold(arcs):
    rows = defaultdict(list)
    for pin, table in arcs.items():
        for (related, kind), value in table.items():
            rows[(bus(pin), bus(related), kind)].append(value)
    return rows


def main():
    parser = argparse.ArgumentParser(description="List or compare the timing arcs of Liberty views")
    parser.add_argument("views", nargs="+", help="one view to list, or two to compare")
    parser.add_argument("--pins", default="", help="regular expression for the pins to show")
    arguments = parser.parse_args()
    if len(arguments.views) > 2:
        fail("give one or two views")
    tables = []
    for path in arguments.views:
        if not Path(path).is_file():
            fail(f"{path} is missing")
        arcs = read_arcs(path)
        print(f"liberty_arcs: {path}: {len(arcs)} pins, {sum(len(table) for table in arcs.values())} arcs")
        tables.append(fold(arcs))
    keys = sorted(set().union(*tables))
    print(f"{'pin':<22} {'related':<14} {'type':<22} " + "  ".join(f"{'view ' + str(n + 1):>20}" for n in range(len(tables))))
    for key in keys:
        if arguments.pins and not re.search(arguments.pins, key[0]):
            continue
        cells = []
        for table in tables:
            values = [value for value in table.get(key, []) if value is not None]
            if key not in table:
                cells.append(f"{'none':>20}")
            elif not values:
                cells.append(f"{len(table[key]):>4} bits, no table")
            else:
                cells.append(f"{len(table[key]):>4} x {max(values):>8.3f} ns")
        print(f"{key[0]:<22} {key[1]:<14} {key[2]:<22} " + "  ".join(cells))


if __name__ == "__main__":
    main()
