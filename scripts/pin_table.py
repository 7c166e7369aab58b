#!/usr/bin/env python3
"""Pin table of a routed block, from its DEF"""

import csv
import math
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

EDGES = ("north", "east", "south", "west", "none")
COLUMNS = ("name", "direction", "edge", "layer", "x_um", "y_um", "width_um", "height_um")
HEADINGS = ("Pin", "Direction", "Edge", "Layer", "x (um)", "y (um)", "Width (um)", "Height (um)")

# Orientation of a pin's shapes about its position, as DEF defines them
TURNS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


class DefError(Exception):
    pass


@dataclass
class Port:
    shapes: list = field(default_factory=list)
    place: tuple = None


@dataclass
class Pin:
    name: str
    direction: str = None
    use: str = "SIGNAL"
    ports: list = field(default_factory=list)

    def shapes(self):
        """Each shape as (layer, box), the box absolute in database units."""
        found = []
        for port in self.ports:
            _, x, y, orient = port.place
            for layer, (x1, y1, x2, y2) in port.shapes:
                corners = [TURNS[orient](*corner) for corner in ((x1, y1), (x2, y2))]
                xs = sorted(corner[0] + x for corner in corners)
                ys = sorted(corner[1] + y for corner in corners)
                found.append((layer, (xs[0], ys[0], xs[1], ys[1])))
        return found


class DefReader:
    """Reads a DEF line by line, the sections asked for statement by statement."""

    def __init__(self, path):
        self.path = Path(path)
        self.units = None
        self.die = None
        self.rows = []
        self.sections = {}

    def read(self, handlers):
        """handlers maps a section's name to a function of (tokens, lines), called for each of its statements."""
        with open(self.path, errors="replace") as stream:
            numbered = enumerate(stream, 1)
            for number, line in numbered:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                head = words[0]
                if head == "UNITS":
                    self.units = self._units(words, number)
                elif head == "DIEAREA":
                    self.die = self._points(words[1:], number)
                elif head == "ROW":
                    self.rows.append(self._row(words, number))
                elif head == "END" and len(words) == 2 and words[1] == "DESIGN":
                    break
                elif len(words) == 3 and words[2] == ";" and words[1].isdigit():
                    count = int(words[1])
                    if head in handlers:
                        seen = self._section(numbered, head, handlers[head])
                        if seen != count:
                            raise DefError(f"{self.path}:{number}: {head} declares {count} entries, holds {seen}")
                    else:
                        self._skip(numbered, head)
                    self.sections[head] = count
                elif len(words) == 1 and head.isupper():
                    self._skip(numbered, head)
        if self.units is None:
            raise DefError(f"{self.path}: no UNITS DISTANCE MICRONS")
        if self.die is None:
            raise DefError(f"{self.path}: no DIEAREA")

    def need(self, *names):
        for name in names:
            if name not in self.sections:
                raise DefError(f"{self.path}: no {name} section")

    def microns(self, value):
        places = max(0, math.ceil(math.log10(self.units)))
        return f"{value / self.units:.{places}f}"

    def die_box(self):
        xs = [x for x, _ in self.die]
        ys = [y for _, y in self.die]
        return min(xs), min(ys), max(xs), max(ys)

    def _units(self, words, number):
        if len(words) != 5 or words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit() or words[4] != ";":
            raise DefError(f"{self.path}:{number}: unparsed UNITS line")
        return int(words[3])

    def _points(self, words, number):
        if not words or words[-1] != ";":
            raise DefError(f"{self.path}:{number}: unparsed line")
        points = []
        index = 0
        while words[index] != ";":
            point, index = read_point(words, index, f"{self.path}:{number}")
            points.append(point)
        if len(points) < 2:
            raise DefError(f"{self.path}:{number}: DIEAREA needs two points or more")
        return points

    def _row(self, words, number):
        where = f"{self.path}:{number}"
        try:
            name, site, x, y, orient = words[1], words[2], int(words[3]), int(words[4]), words[5]
            rest = words[6:]
            columns, lines, step_x, step_y = 1, 1, 0, 0
            if rest[:1] == ["DO"]:
                if rest[2] != "BY":
                    raise ValueError
                columns, lines = int(rest[1]), int(rest[3])
                rest = rest[4:]
                if rest[:1] == ["STEP"]:
                    step_x, step_y = int(rest[1]), int(rest[2])
                    rest = rest[3:]
        except (IndexError, ValueError):
            raise DefError(f"{where}: unparsed ROW line") from None
        if rest != [";"] or orient not in TURNS:
            raise DefError(f"{where}: unparsed ROW line")
        return name, site, x, y, orient, columns, lines, step_x, step_y

    def _section(self, numbered, name, handler):
        tokens = []
        lines = []
        seen = 0
        for number, line in numbered:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words == ["END", name]:
                if tokens:
                    raise DefError(f"{self.path}:{lines[0]}: {name} statement without its ';'")
                return seen
            if not tokens and words[0] != "-":
                raise DefError(f"{self.path}:{number}: unparsed line in {name}")
            for word in words:
                if word.endswith(";") and word != ";":
                    tokens += [word[:-1], ";"]
                    lines += [number, number]
                else:
                    tokens.append(word)
                    lines.append(number)
            if tokens[-1] == ";":
                if ";" in tokens[:-1]:
                    raise DefError(f"{self.path}:{number}: two statements on one line in {name}")
                try:
                    handler(tokens, lines)
                except (IndexError, ValueError, KeyError) as error:
                    raise DefError(f"{self.path}:{lines[0]}: unparsed {name} statement ({error})") from None
                seen += 1
                tokens = []
                lines = []
        raise DefError(f"{self.path}: {name} section without its END")

    def _skip(self, numbered, name):
        for _, line in numbered:
            if line.split() == ["END", name]:
                return
        raise DefError(f"{self.path}: {name} section without its END")


def read_point(tokens, index, where, previous=None):
    """A point ( x y ), or ( x y extension ) in wiring, where * repeats the previous point's coordinate."""
    if tokens[index] != "(":
        raise DefError(f"{where}: a point expected, found {tokens[index]}")
    window = tokens[index:index + 5]
    if ")" not in window:
        raise DefError(f"{where}: unparsed point {' '.join(window)}")
    end = index + window.index(")")
    values = tokens[index + 1:end]
    if len(values) not in (2, 3) or "(" in values:
        raise DefError(f"{where}: unparsed point {' '.join(tokens[index:end + 1])}")
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*" and previous is not None:
            point.append(previous[axis])
        else:
            point.append(int(value))
    return tuple(point), end + 1


def read_box(tokens, index, where):
    first, index = read_point(tokens, index, where)
    second, index = read_point(tokens, index, where)
    return first + second, index


def parse_pin(tokens, lines, path):
    """One PINS statement, tokens from '-' to ';'."""
    pin = Pin(tokens[1])
    where = f"{path}:{lines[0]}: pin {pin.name}"
    port = None
    index = 2
    last = len(tokens) - 1
    while index < last:
        if tokens[index] != "+":
            raise DefError(f"{where}: unparsed at {tokens[index]}")
        key = tokens[index + 1]
        index += 2
        if key == "NET":
            index += 1
        elif key == "SPECIAL":
            continue
        elif key == "DIRECTION":
            pin.direction = tokens[index]
            index += 1
        elif key == "USE":
            pin.use = tokens[index]
            index += 1
        elif key == "PORT":
            port = Port()
            pin.ports.append(port)
        elif key == "LAYER":
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            box, index = read_box(tokens, index, where)
            if port is None:
                port = Port()
                pin.ports.append(port)
            port.shapes.append((layer, box))
        elif key in ("PLACED", "FIXED", "COVER"):
            point, index = read_point(tokens, index, where)
            orient = tokens[index]
            index += 1
            if orient not in TURNS:
                raise DefError(f"{where}: unknown orientation {orient}")
            if port is None:
                port = Port()
                pin.ports.append(port)
            if port.place is not None:
                raise DefError(f"{where}: two positions for one port")
            port.place = (key, point[0], point[1], orient)
        elif key.startswith("ANTENNA"):
            index += 1
            if index < last and tokens[index] == "LAYER":
                index += 2
        else:
            raise DefError(f"{where}: unknown keyword {key}")
    if index != last:
        raise DefError(f"{where}: unparsed statement")
    if pin.direction is None:
        raise DefError(f"{where}: no DIRECTION")
    if not pin.ports or any(not port.shapes for port in pin.ports):
        raise DefError(f"{where}: a port without a LAYER shape")
    if any(port.place is None for port in pin.ports):
        raise DefError(f"{where}: a port without a position")
    return pin


def read_pins(path):
    reader = DefReader(path)
    pins = []
    reader.read({"PINS": lambda tokens, lines: pins.append(parse_pin(tokens, lines, path))})
    reader.need("PINS")
    return reader, pins


def edge_of(box, die):
    x1, y1, x2, y2 = box
    dx1, dy1, dx2, dy2 = die
    for edge, touches in (("north", y2 >= dy2), ("east", x2 >= dx2), ("south", y1 <= dy1), ("west", x1 <= dx1)):
        if touches:
            return edge
    return "none"


def table(reader, pins):
    """One row for each shape of each pin, along the edges clockwise from the north-west corner."""
    die = reader.die_box()
    rows = []
    for pin in pins:
        for layer, box in pin.shapes():
            x1, y1, x2, y2 = box
            edge = edge_of(box, die)
            along = {"north": x1, "east": -y1, "south": -x1, "west": y1}.get(edge, x1)
            key = (EDGES.index(edge), along, y1, pin.name)
            values = (pin.name.replace("\\", ""), pin.direction.lower(), edge, layer,
                      reader.microns((x1 + x2) / 2), reader.microns((y1 + y2) / 2),
                      reader.microns(x2 - x1), reader.microns(y2 - y1))
            rows.append((key, values))
    return [values for _, values in sorted(rows)]


def write_csv(path, source, rows):
    with open(path, "w", newline="") as stream:
        stream.write(f"# Generated by scripts/pin_table.py from {source}; do not edit.\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)


def write_rst(path, source, rows):
    with open(path, "w") as stream:
        stream.write(f".. Generated by scripts/pin_table.py from {source}; do not edit.\n\n")
        stream.write(".. csv-table::\n")
        stream.write("   :header: " + ", ".join(f'"{heading}"' for heading in HEADINGS) + "\n\n")
        for name, *rest in rows:
            stream.write("   " + ", ".join([f"``{name}``", *rest]) + "\n")


def main(arguments):
    if len(arguments) != 3:
        sys.exit("usage: python3 scripts/pin_table.py FINAL.def PINS.csv PINS.rst")
    source, csv_path, rst_path = arguments
    start = time.monotonic()
    print(f"pin_table: reading {source}", flush=True)
    try:
        reader, pins = read_pins(source)
    except (OSError, DefError) as error:
        sys.exit(f"pin_table: {error}")
    rows = table(reader, pins)
    write_csv(csv_path, source, rows)
    write_rst(rst_path, source, rows)
    edges = {edge: sum(1 for row in rows if row[2] == edge) for edge in EDGES}
    counts = ", ".join(f"{count} {edge}" for edge, count in edges.items() if count)
    print(f"pin_table: {len(pins)} pins, {len(rows)} shapes ({counts}) in {time.monotonic() - start:.1f} s")
    print(f"pin_table: wrote {csv_path} and {rst_path}")


if __name__ == "__main__":
    main(sys.argv[1:])
