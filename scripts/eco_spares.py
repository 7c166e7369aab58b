#!/usr/bin/env python3
# Spare cells near a register

import argparse
import fnmatch
import math
import re
import sys

from eco_def import Def, read_lef_cells, unescape

TIE_MASTERS = ("sg13g2_tiehi", "sg13g2_tielo")


def find_registers(layout, bus):
    """Flip-flops of a register bus, by bit."""
    pattern = re.compile(r"^%s\[(\d+)\]\$" % re.escape(bus))
    registers = {}
    for name in layout.components:
        match = pattern.match(unescape(name))
        if match:
            registers[int(match.group(1))] = name
    return registers


def centre(layout, cells, name):
    master, x, y, _ = layout.components[name]
    width, height = cells[master]["size"]
    return x / 1000.0 + width / 2, y / 1000.0 + height / 2


def tie_nets(layout):
    """Nets driven by a tie cell."""
    nets = set()
    for net in layout.nets.values():
        for instance, _ in net.pins:
            if instance in layout.components and layout.components[instance][0] in TIE_MASTERS:
                nets.add(net.name)
    return nets


def free_spares(layout, cells, pattern):
    """Spare cells with open outputs and tied or open inputs, as name: master."""
    ties = tie_nets(layout)
    spares = {}
    for name, (master, _, _, _) in layout.components.items():
        if not fnmatch.fnmatchcase(unescape(name), pattern) or master not in cells:
            continue
        free = True
        for pin, direction in cells[master]["pins"].items():
            net = layout.pin_net.get((name, pin))
            if direction in ("POWER", "GROUND") or net is None:
                continue
            if direction == "OUTPUT" or net not in ties:
                free = False
        if free:
            spares[name] = master
    return spares


def by_distance(layout, cells, spares, point):
    """Spares as (distance in um, name, master), nearest first, Manhattan."""
    ranked = []
    for name, master in spares.items():
        x, y = centre(layout, cells, name)
        ranked.append((abs(x - point[0]) + abs(y - point[1]), name, master))
    ranked.sort()
    return ranked


def register_centre(layout, cells, registers):
    points = [centre(layout, cells, name) for name in registers.values()]
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    parser = argparse.ArgumentParser(description="free spare cells nearest a register")
    parser.add_argument("def_file")
    parser.add_argument("cell_lef")
    parser.add_argument("register")
    parser.add_argument("--spares", default="spare_*")
    parser.add_argument("--per-type", type=int, default=3)
    parser.add_argument("--types", action="store_true", help="print the gate types of the free spares alone")
    parser.add_argument("--except", dest="leave_out", nargs="*", default=[],
                        help="type patterns left out of --types")
    args = parser.parse_args()

    # Gate types for synthesis
    if args.types:
        layout = Def(args.def_file)
        cells = read_lef_cells(args.cell_lef)
        types = sorted(set(master for master in free_spares(layout, cells, args.spares).values()
                           if not any(fnmatch.fnmatchcase(master, pattern) for pattern in args.leave_out)))
        if not types:
            sys.exit("spares: no free spare cell named %s" % args.spares)
        print(" ".join(types))
        return 0

    print("spares: reading %s" % args.def_file, flush=True)
    layout = Def(args.def_file)
    cells = read_lef_cells(args.cell_lef)
    registers = find_registers(layout, args.register)
    if not registers:
        sys.exit("spares: no flip-flop of %s in the layout" % args.register)
    point = register_centre(layout, cells, registers)
    print("spares: %d flip-flops of %s around (%.1f, %.1f) um" % (len(registers), args.register, *point))
    for bit in sorted(registers):
        x, y = centre(layout, cells, registers[bit])
        print("spares:   bit %d  %-50s %s  (%.1f, %.1f)" % (bit, unescape(registers[bit]),
                                                             layout.components[registers[bit]][0], x, y))

    spares = free_spares(layout, cells, args.spares)
    print("spares: %d free spare cells named %s in the layout" % (len(spares), args.spares))
    if not spares:
        print("spares: FAIL  no free spare cell")
        return 1
    shown = {}
    print("spares: %-12s %-40s %s" % ("distance um", "cell", "type"))
    for distance, name, master in by_distance(layout, cells, spares, point):
        if shown.get(master, 0) < args.per_type:
            shown[master] = shown.get(master, 0) + 1
            print("spares: %11.1f  %-40s %s" % (distance, unescape(name), master))
    return 0


if __name__ == "__main__":
    sys.exit(main())
