#!/usr/bin/env python3
"""Front-end layers of two layouts, compared flat"""

import argparse
import os
import re
import sys
import time
from pathlib import Path

import klayout.db as db

# Layers that every layout of the block draws, and layers compared where
# either layout has them
REQUIRED = ["Activ.drawing", "GatPoly.drawing", "Cont.drawing", "NWell.drawing", "pSD.drawing"]
OPTIONAL = ["nSD.drawing", "nSD.block", "PWell.drawing", "PWell.block", "nBuLay.drawing", "nBuLay.block",
            "nBuLayCut.drawing", "RedBuLay.drawing", "isoNWell.drawing", "ThickGateOx.drawing", "SalBlock.drawing",
            "PolyRes.drawing", "EXTBlock.drawing", "NLDB.drawing", "PLDB.drawing", "NLDD.drawing", "PLDD.drawing",
            "NExt.drawing", "PExt.drawing", "NExtHV.drawing", "PExtHV.drawing", "INLDPWL.drawing"]
TILE_UM = 200


def kit_layers(path):
    """Layer name to (layer, datatype), from the kit's KLayout layer properties."""
    text = Path(path).read_text()
    layers = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>(.*?)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if name and source:
            layers[name.group(1)] = (int(source.group(1)), int(source.group(2)))
    return layers


def flat_count(layout, layer):
    """Shapes on a layer over the whole hierarchy, each placement counted."""
    top = layout.top_cell()
    placements = {top.cell_index(): 1}
    count = 0
    for index in layout.each_cell_top_down():
        if index not in placements:
            continue
        cell = layout.cell(index)
        count += cell.shapes(layer).size() * placements[index]
        for instance in cell.each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + placements[index] * instance.size()
    return count


class Counter(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.total += obj


def xor_count(first, second, first_layer, second_layer, threads, markers):
    """Shapes of the XOR of one layer, tile by tile over the whole die."""
    processor = db.TilingProcessor()
    processor.input("a", first, first.top_cell().cell_index(), first_layer)
    processor.input("b", second, second.top_cell().cell_index(), second_layer)
    processor.dbu = first.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    counter = Counter()
    processor.output("count", counter)
    processor.output("marks", markers)
    processor.queue("var x = (a ^ b) & _tile; _output(count, x.count()); _output(marks, x)")
    processor.execute("front-end XOR")
    return counter.total


def main():
    parser = argparse.ArgumentParser(description="XOR the front-end layers of two GDS files over the whole die")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                         "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"),
                        help="the kit's layer properties")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--markers", help="GDS file for the differences found")
    args = parser.parse_args()

    try:
        table = kit_layers(args.layers)
    except OSError as error:
        print("xor: FAIL  no layer table: %s" % error)
        return 1
    unknown = [name for name in REQUIRED + OPTIONAL if name not in table]
    if unknown:
        print("xor: FAIL  the kit's layer table lacks %s" % ", ".join(unknown))
        return 1

    layouts = []
    for path in (args.first, args.second):
        print("xor: reading %s" % path, flush=True)
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print("xor: FAIL  %s" % error)
            return 1
        if len(layout.top_cells()) != 1:
            print("xor: FAIL  %s has %d top cells" % (path, len(layout.top_cells())))
            return 1
        layouts.append(layout)
    first, second = layouts
    if first.dbu != second.dbu:
        print("xor: FAIL  database units %g and %g" % (first.dbu, second.dbu))
        return 1
    print("xor: %s against %s, flat over the whole die in %d um tiles" % (first.top_cell().name,
                                                                        second.top_cell().name, TILE_UM))

    # Each layer over the whole die
    markers = db.Layout()
    markers.dbu = first.dbu
    marker_top = markers.create_cell("xor")
    failures = []
    compared = 0
    print("xor: %-20s %8s %10s %10s %8s" % ("layer", "number", "first", "second", "xor"))
    for name in REQUIRED + OPTIONAL:
        number, datatype = table[name]
        indexes = [layout.find_layer(number, datatype) for layout in layouts]
        counts = [flat_count(layout, index) if index is not None else 0 for layout, index in zip(layouts, indexes)]
        label = "%d/%d" % (number, datatype)
        if not any(counts):
            note = "absent from both"
            if name in REQUIRED:
                failures.append("%s is in neither layout" % name)
                note = "FAIL  " + note
            print("xor: %-20s %8s %10d %10d %8s  %s" % (name, label, 0, 0, "-", note), flush=True)
            continue
        layer_indexes = [index if index is not None else layout.layer(number, datatype)
                         for layout, index in zip(layouts, indexes)]
        start = time.time()
        compared += 1
        region = db.Region()
        differences = xor_count(first, second, *layer_indexes, args.threads, region)
        if differences:
            failures.append("%s differs, %d shapes in its XOR" % (name, differences))
            marker_layer = markers.layer(number, datatype)
            marker_top.shapes(marker_layer).insert(region)
        print("xor: %-20s %8s %10d %10d %8d  %s%.0f s" % (name, label, counts[0], counts[1], differences,
                                                          "FAIL  " if differences else "", time.time() - start),
              flush=True)

    if args.markers and failures:
        markers.write(args.markers)
        print("xor: differences written to %s" % args.markers)
    for failure in failures:
        print("xor: FAIL  %s" % failure)
    if failures:
        return 1
    print("xor: pass  %d front-end layers alike over the whole die, %d absent from both" %
          (compared, len(REQUIRED + OPTIONAL) - compared))
    return 0


if __name__ == "__main__":
    sys.exit(main())
