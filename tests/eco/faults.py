#!/usr/bin/env python3
"""Faulty copies of the metal change's inputs and results"""

import json
import re
import struct
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))

BGNLIB = 0x01
BGNSTR = 0x05
XY = 0x10


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def nets_section(text):
    match = re.search(r"^NETS\s+\d+\s*;.*?^END NETS", text, re.S | re.M)
    return match.start(), match.end()


def move_cell(source, target):
    # Shift the first placed standard cell by one site
    text = Path(source).read_text()
    match = re.search(r"^\s*- (?!spare_)(\S+) sg13g2_\w+ \+ PLACED \( (\d+) (\d+) \) (\w+) ;$", text, re.M)
    if not match:
        sys.exit("faults: no placed standard cell in the DEF")
    moved = match.group(0).replace(f"( {match.group(2)} {match.group(3)} )",
                                   f"( {int(match.group(2)) + 480} {match.group(3)} )")
    Path(target).write_text(text[:match.start()] + moved + text[match.end():])
    print(match.group(1).replace("\\", ""))


def gds_records(data):
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4:
            sys.exit(f"faults: record of {length} bytes at offset {position}")
        yield position, length, kind
        position += length
        if kind == 0x04:
            return


def redate_gds(source, target):
    # Give every library and structure record another date
    data = bytearray(Path(source).read_bytes())
    dates = struct.pack(">12H", 2001, 2, 3, 4, 5, 6, 2001, 2, 3, 4, 5, 6)
    count = 0
    for position, length, kind in gds_records(data):
        if kind in (BGNLIB, BGNSTR):
            data[position + 4:position + length] = dates
            count += 1
    Path(target).write_bytes(data)
    print(f"{count} records")


def nudge_gds(source, target):
    # Move the first point of the last XY record by 5 nm along x
    data = bytearray(Path(source).read_bytes())
    last = None
    for position, length, kind in gds_records(data):
        if kind == XY:
            last = position
    if last is None:
        sys.exit("faults: no XY record in the GDS")
    x = struct.unpack_from(">i", data, last + 4)[0]
    struct.pack_into(">i", data, last + 4, x + 5)
    Path(target).write_bytes(data)
    print(f"XY record at offset {last}")


def add_activ(source, target, layers):
    # Draw one 2 um square on Activ in the middle of the top cell
    import klayout.db as db
    from frontend_xor import kit_layers

    number, datatype = kit_layers(layers)["Activ.drawing"]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    box = top.bbox()
    middle = box.center()
    size = int(round(1.0 / layout.dbu))
    top.shapes(layout.layer(number, datatype)).insert(
        db.Box(middle.x - size, middle.y - size, middle.x + size, middle.y + size))
    layout.write(target)
    print(f"{number}/{datatype} at ({middle.x * layout.dbu:.1f}, {middle.y * layout.dbu:.1f}) um")


def cut_antenna(source, target, factor):
    # Divide every antenna area ratio of a technology LEF, with and without diffusion
    factor = float(factor)
    text = Path(source).read_text()

    def ratio(match):
        return f"{match.group(1)} {float(match.group(2)) / factor:g} ;"

    def points(match):
        pairs = re.sub(r"\(\s*([\d.]+)\s+([\d.]+)\s*\)",
                       lambda pair: f"( {pair.group(1)} {float(pair.group(2)) / factor:g} )", match.group(2))
        return f"{match.group(1)} PWL ({pairs}) ;"

    text, plain = re.subn(r"(ANTENNA(?:CUM)?AREARATIO)\s+([\d.]+)\s*;", ratio, text)
    text, diffusion = re.subn(r"(ANTENNA(?:CUM)?DIFFAREARATIO)\s+PWL\s*\(([^;]*)\)\s*;", points, text)
    if not plain or not diffusion:
        sys.exit("faults: no antenna ratio in the LEF")
    Path(target).write_text(text)
    print(f"{plain} area and {diffusion} diffusion ratios")


def free_spare(text, record):
    used = json.loads(Path(record).read_text())["connections"]
    for match in re.finditer(r"^\s*- (spare_(\w+?)_nor2_\d) sg13g2_nor2_1 ", text, re.M):
        if match.group(1) not in used:
            return match.group(1)
    sys.exit("faults: no free spare nor2 in the DEF")


def use_spare(source, target, record):
    # Hang the output of a spare outside the change on the first design net
    text = Path(source).read_text()
    name = free_spare(text, record)
    low, high = nets_section(text)
    nets = text[low:high]
    entry = re.search(r"^\s*- (?!spare_)(\S+) \(", nets, re.M)
    nets = nets[:entry.end() - 1] + f"( {name} Y ) (" + nets[entry.end():]
    Path(target).write_text(text[:low] + nets + text[high:])
    print(f"{name} Y on {entry.group(1)}")


def rewire_spare(source, target, record):
    # Move an input of a spare of the change onto its cluster's low tie
    text = Path(source).read_text()
    used = json.loads(Path(record).read_text())["connections"]
    name, pins = next((name, pins) for name, pins in sorted(used.items()) if "A" in pins and "Y" in pins)
    cluster = name[len("spare_"):].split("_", 1)[0]
    low, high = nets_section(text)
    nets = text[low:high]
    pin = f" ( {name} A )"
    tie = re.search(rf"^\s*- spare_{cluster}_low \(", nets, re.M)
    if pin not in nets or not tie:
        sys.exit(f"faults: no pin {name} A or no low tie of cluster {cluster}")
    nets = nets.replace(pin, "", 1)
    tie = re.search(rf"^\s*- spare_{cluster}_low \(", nets, re.M)
    nets = nets[:tie.end() - 1] + f"( {name} A ) (" + nets[tie.end():]
    Path(target).write_text(text[:low] + nets + text[high:])
    print(f"{name} A from {pins['A']} onto spare_{cluster}_low")


def fail_clock(source, target):
    # Turn the first passing check of a clock report into a failure
    lines = Path(source).read_text().splitlines(keepends=True)
    index = next((i for i, line in enumerate(lines) if line.startswith("clock: pass  ")), None)
    if index is None:
        sys.exit("faults: no passing check in the clock report")
    lines[index] = lines[index].replace("clock: pass  ", "clock: FAIL  ", 1)
    lines = [re.sub(r"^clock: (\w+) corner passed$", r"clock: \1 corner FAILED 1 checks", line) for line in lines]
    Path(target).write_text("".join(lines))
    print(lines[index].split("  ", 1)[1].strip())


if __name__ == "__main__":
    actions = {"move_cell": (move_cell, 2), "redate_gds": (redate_gds, 2), "nudge_gds": (nudge_gds, 2),
               "add_activ": (add_activ, 3), "cut_antenna": (cut_antenna, 3), "use_spare": (use_spare, 3),
               "rewire_spare": (rewire_spare, 3), "fail_clock": (fail_clock, 2)}
    if len(sys.argv) < 2 or sys.argv[1] not in actions or len(sys.argv) != actions[sys.argv[1]][1] + 2:
        sys.exit(f"usage: python3 faults.py {'|'.join(actions)} SOURCE TARGET [ARGUMENT]")
    actions[sys.argv[1]][0](*sys.argv[2:])
