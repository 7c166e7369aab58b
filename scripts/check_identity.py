#!/usr/bin/env python3
"""Floorplan identity of two final layouts"""

import sys
import time
from collections import Counter
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import ncm_flow  # noqa: E402
from pin_table import TURNS, DefError, DefReader, parse_pin, read_point  # noqa: E402

MACRO_PREFIX = "RM_IHPSG13"
GRID_LAYERS = ("Metal5", "TopMetal1")
SUPPLY_USES = ("POWER", "GROUND")
SHOWN = 5
LINE_LENGTH = 160

# Keywords of a component or a special net, with the number of words that follow each
COMPONENT_KEYWORDS = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "MASKSHIFT": 1, "UNPLACED": 0}
NET_KEYWORDS = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "VOLTAGE": 1, "ESTCAP": 1, "ORIGINAL": 1, "PATTERN": 1,
                "FIXEDBUMP": 0}
WIRING = ("ROUTED", "FIXED", "COVER", "SHIELD")


class Floorplan:
    """The parts of a final DEF that must not change between revisions."""

    def __init__(self, path):
        self.path = path
        self.macros = {}
        self.pins = {}
        self.grid = Counter()
        self.supply_nets = []
        self.reader = DefReader(path)
        self.reader.read({"COMPONENTS": self._component, "PINS": self._pin, "SPECIALNETS": self._special_net})
        self.reader.need("COMPONENTS", "PINS", "SPECIALNETS")
        if not self.reader.rows:
            raise DefError(f"{path}: no ROW")

    def die(self):
        return tuple(self.reader.die)

    def core(self):
        """The box that the rows cover."""
        rows = self.reader.rows
        units = self.reader.units
        lx = min(row[2] for row in rows)
        ly = min(row[3] for row in rows)
        ux = max(row[2] + round(row[5] * ncm_flow.SITE_WIDTH * units) for row in rows)
        uy = max(row[3] + round(row[6] * ncm_flow.ROW_HEIGHT * units) for row in rows)
        return lx, ly, ux, uy

    def layer_count(self, layer):
        return sum(count for shape, count in self.grid.items() if shape[1] == layer)

    def supply_pins(self):
        return {name: pin for name, pin in self.pins.items() if pin[1] in SUPPLY_USES}

    def _component(self, tokens, lines):
        name, master = tokens[1], tokens[2]
        where = f"{self.path}:{lines[0]}: component {name}"
        place = None
        index = 3
        last = len(tokens) - 1
        while index < last:
            if tokens[index] != "+":
                raise DefError(f"{where}: unparsed at {tokens[index]}")
            key = tokens[index + 1]
            index += 2
            if key in ("PLACED", "FIXED", "COVER", "FIRM"):
                point, index = read_point(tokens, index, where)
                place = (point, tokens[index])
                if tokens[index] not in TURNS:
                    raise DefError(f"{where}: unknown orientation {tokens[index]}")
                index += 1
            elif key == "HALO":
                index += 5 if tokens[index] == "SOFT" else 4
            elif key == "ROUTEHALO":
                index += 3
            elif key in COMPONENT_KEYWORDS:
                index += COMPONENT_KEYWORDS[key]
            else:
                raise DefError(f"{where}: unknown keyword {key}")
        if index != last:
            raise DefError(f"{where}: unparsed statement")
        if master.startswith(MACRO_PREFIX):
            if place is None:
                raise DefError(f"{where}: a macro without a position")
            self.macros[name] = (master, place[0], place[1])

    def _pin(self, tokens, lines):
        pin = parse_pin(tokens, lines, self.path)
        self.pins[pin.name] = (pin.direction, pin.use, tuple(sorted(pin.shapes())))

    def _special_net(self, tokens, lines):
        name = tokens[1]
        where = f"{self.path}:{lines[0]}: special net {name}"
        index = 2
        while tokens[index] == "(":
            index = tokens.index(")", index) + 1
        use = None
        shapes = []
        last = len(tokens) - 1
        while index < last:
            if tokens[index] != "+":
                raise DefError(f"{self.path}:{lines[index]}: special net {name}: unparsed at {tokens[index]}")
            key = tokens[index + 1]
            index += 2
            if key in WIRING:
                if key == "SHIELD":
                    index += 1
                index = self._wiring(tokens, lines, index, name, shapes)
            elif key == "RECT":
                layer = tokens[index]
                index += 3 if tokens[index + 1] == "MASK" else 1
                first, index = read_point(tokens, index, where)
                second, index = read_point(tokens, index, where)
                shapes.append((layer, "RECT", first + second))
            elif key == "POLYGON":
                layer = tokens[index]
                index += 3 if tokens[index + 1] == "MASK" else 1
                points = []
                while tokens[index] == "(":
                    point, index = read_point(tokens, index, where, points[-1] if points else None)
                    points.append(point)
                shapes.append((layer, "POLYGON", tuple(points)))
            elif key in NET_KEYWORDS:
                if key == "USE":
                    use = tokens[index]
                index += NET_KEYWORDS[key]
            else:
                raise DefError(f"{self.path}:{lines[index - 1]}: special net {name}: unknown keyword {key}")
        if index != last:
            raise DefError(f"{where}: unparsed statement")
        if use in SUPPLY_USES:
            self.supply_nets.append(name)
            self.grid.update((name,) + shape for shape in shapes if shape[0] in GRID_LAYERS)

    def _wiring(self, tokens, lines, index, name, shapes):
        """One wiring statement, wire by wire: layer, width, its options, then points and vias."""
        while True:
            where = f"{self.path}:{lines[index]}: special net {name}"
            layer, width = tokens[index], int(tokens[index + 1])
            index += 2
            shape = ""
            while tokens[index] == "+":
                option = tokens[index + 1]
                if option == "SHAPE":
                    shape = tokens[index + 2]
                elif option not in ("STYLE", "MASK"):
                    break
                index += 3
            points = []
            previous = None
            while tokens[index] not in ("NEW", "+", ";"):
                if tokens[index] == "MASK":
                    index += 2
                elif tokens[index] == "(":
                    previous, index = read_point(tokens, index, where, previous)
                    points.append(previous)
                elif previous is not None:
                    via = tokens[index]
                    index += 1
                    orient = "N"
                    if tokens[index] in TURNS:
                        orient = tokens[index]
                        index += 1
                    array = ()
                    if tokens[index] == "DO":
                        array = tuple(tokens[index + 1:index + 7])
                        index += 7
                    shapes.append((layer, "VIA", (via, previous, orient) + array))
                else:
                    raise DefError(f"{where}: unparsed at {tokens[index]}")
            if not points:
                raise DefError(f"{where}: a wire without points")
            if len(points) > 1:
                shapes.append((layer, "WIRE", (width, shape, tuple(points))))
            if tokens[index] != "NEW":
                return index
            index += 1


def compare(name, text_a, text_b, differences, same=None):
    """Print one group's counts and verdict, and the first differences."""
    if same is None:
        same = text_a == text_b and not differences
    counts = text_a if text_a == text_b else f"{text_a} against {text_b}"
    print(f"{name}: {counts}, {'PASS' if same else 'FAIL'}")
    for line in differences[:SHOWN]:
        print(f"  {line[:LINE_LENGTH]}")
    if len(differences) > SHOWN:
        print(f"  and {len(differences) - SHOWN} more")
    return same


def point_text(plan, point):
    return f"({plan.reader.microns(point[0])}, {plan.reader.microns(point[1])})"


def differing(first, second):
    """Keys whose values differ, or that only one of the two holds."""
    lines = []
    for key in sorted(set(first) | set(second)):
        if key not in second:
            lines.append(f"{key}: only in the first")
        elif key not in first:
            lines.append(f"{key}: only in the second")
        elif first[key] != second[key]:
            lines.append(f"{key}: {first[key]} against {second[key]}")
    return lines


def main(arguments):
    if len(arguments) != 2:
        sys.exit("usage: python3 scripts/check_identity.py A.def B.def")
    start = time.monotonic()
    plans = []
    for path in arguments:
        print(f"identity: reading {path}", flush=True)
        try:
            plans.append(Floorplan(path))
        except (OSError, DefError) as error:
            print(f"identity: {error}")
            print("identity: FAIL")
            return 2
    a, b = plans

    # Die and core
    results = []
    die_a, die_b = (" ".join(point_text(plan, point) for point in plan.die()) for plan in (a, b))
    results.append(compare("die", die_a, die_b, []))
    core_a, core_b = (f"{len(plan.reader.rows)} rows from {point_text(plan, plan.core()[:2])} "
                      f"to {point_text(plan, plan.core()[2:])}" for plan in (a, b))
    same = a.core() == b.core() and a.reader.units == b.reader.units
    results.append(compare("core", core_a, core_b, [], same))

    # Pins and macros
    results.append(compare("pins", f"{len(a.pins)} pins", f"{len(b.pins)} pins", differing(a.pins, b.pins)))
    results.append(compare("macros", f"{len(a.macros)} macros", f"{len(b.macros)} macros",
                           differing(a.macros, b.macros)))

    # Power grid
    lines = [f"{shape}: {a.grid[shape]} against {b.grid[shape]}" for shape in sorted(set(a.grid) | set(b.grid))
             if a.grid[shape] != b.grid[shape]]
    lines += differing(a.supply_pins(), b.supply_pins())
    grid_a, grid_b = (", ".join([" and ".join(plan.supply_nets)]
                                + [f"{plan.layer_count(layer)} shapes on {layer}" for layer in GRID_LAYERS]
                                + [f"{len(plan.supply_pins())} supply pins"])
                      for plan in (a, b))
    results.append(compare("power grid", grid_a, grid_b, lines))

    passed = all(results)
    print(f"identity: {'PASS' if passed else 'FAIL'} in {time.monotonic() - start:.1f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
