#!/usr/bin/env python3
"""Block outline from the netlist's area"""

import math
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import ncm_flow  # noqa: E402


def snap_up(value, pitch):
    return math.ceil(value / pitch - 1e-9) * pitch


def main(netlist, outline):
    settings = ncm_flow.settings()
    number = {name: float(settings[f"NCM_{name}"]) for name in (
        "UTILIZATION", "ASPECT_RATIO", "CORE_MARGIN", "HALO", "PAIR_GAP",
        "CENTER_GAP", "SIDE_CHANNEL", "CENTER_CHANNEL", "ROW_GAP")}
    areas = ncm_flow.slow_areas()
    counts = ncm_flow.netlist_cells(netlist)
    print(f"utilization: netlist {netlist}")

    # Cell area, with each flop as its scan twin
    macros = {name: counts.get(name, 0) for name in ncm_flow.MACRO_SIZES}
    cells = {name: count for name, count in counts.items() if name in areas}
    unknown = sorted(set(counts) - set(cells) - set(macros))
    if unknown:
        sys.exit(f"utilization: no Liberty area for {', '.join(unknown)}")
    plain = sum(areas[name] * count for name, count in cells.items())
    flops = sum(count for name, count in cells.items() if name in ncm_flow.SCAN_TWINS)
    scan = sum((areas[ncm_flow.SCAN_TWINS[name]] - areas[name]) * count
               for name, count in cells.items() if name in ncm_flow.SCAN_TWINS)
    scan += areas["sg13g2_dllrq_1"] + areas["sg13g2_tiehi"]
    logic = plain + scan
    print(f"  standard cells    {sum(cells.values()):9d} cells  {plain:12.1f} um2")
    print(f"  scan swap         {flops:9d} flops  {scan:12.1f} um2  (twins, lockup latch and its tie)")
    print(f"  scan-inserted                      {logic:12.1f} um2")

    # Macros and their keep-outs
    halo = number["HALO"]
    macro_area = keepout = 0.0
    for name, (width, height) in ncm_flow.MACRO_SIZES.items():
        count = macros[name]
        macro_area += count * width * height
        keepout += count * ((width + 2 * halo) * (height + 2 * halo) - width * height)
        print(f"  {name}  {count:3d} x {width} x {height} um")
    print(f"  macros                             {macro_area:12.1f} um2")
    print(f"  hard keep-out     {halo:g} um ring        {keepout:12.1f} um2")

    # Core area at the utilization
    utilization = number["UTILIZATION"]
    room = logic / utilization
    core_area = macro_area + keepout + room
    print(f"  room for cells    {logic:.1f} / {utilization}  = {room:12.1f} um2")
    print(f"  core area         macros + keep-out + room = {core_area:12.1f} um2")

    # Width: the aspect ratio, or the least that the macro rows need
    wide, _ = ncm_flow.MACRO_SIZES[ncm_flow.WIDE]
    buffer, _ = ncm_flow.MACRO_SIZES[ncm_flow.BUFFER]
    wing = 2 * wide + number["PAIR_GAP"]
    least = 2 * wing + 4 * number["CENTER_GAP"] + wide + number["CENTER_CHANNEL"] + buffer
    width = math.sqrt(core_area * number["ASPECT_RATIO"])
    print(f"  width at {number['ASPECT_RATIO']}:1       {width:9.2f} um")
    print(f"  least width       2 wings {wing:.2f} + gaps + table + channel + buffer = {least:.2f} um")
    width = snap_up(max(width, least), ncm_flow.SITE_WIDTH)
    height = snap_up(core_area / width, ncm_flow.ROW_HEIGHT)
    margin_x = snap_up(number["CORE_MARGIN"], ncm_flow.SITE_WIDTH)
    margin_y = snap_up(number["CORE_MARGIN"], ncm_flow.ROW_HEIGHT)
    channels = number["CENTER_CHANNEL"] * height + 2 * number["SIDE_CHANNEL"] * 2 * 64.36
    print(f"  core              {width:.2f} x {height:.2f} um  ({width / height:.2f}:1)")
    print(f"  channels          centre and sides  {channels:12.1f} um2  (room for cells)")
    free = width * height - macro_area - keepout
    print(f"  utilization       {logic:.1f} / {free:.1f} = {logic / free:.4f}")
    die_x = width + 2 * margin_x
    die_y = height + 2 * margin_y
    print(f"  die               {die_x:.2f} x {die_y:.2f} um, core offset {margin_x:.2f} {margin_y:.2f}")

    Path(outline).parent.mkdir(parents=True, exist_ok=True)
    Path(outline).write_text(
        "# Outline from scripts/utilization.py\n"
        f"export DIE_AREA = 0 0 {die_x:.2f} {die_y:.2f}\n"
        f"export CORE_AREA = {margin_x:.2f} {margin_y:.2f} {margin_x + width:.2f} {margin_y + height:.2f}\n")
    print(f"utilization: wrote {outline}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: python3 scripts/utilization.py NETLIST OUTLINE_MK")
    main(sys.argv[1], sys.argv[2])
