#!/usr/bin/env python3
"""Floorplan and scan check of a placed layout"""

import re
import sys
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import ncm_flow  # noqa: E402

# Placed utilization of the room outside the macros, by revision: the
# scan-inserted netlist's share of the fixed room and the growth from repair
# and the scan enable tree (implementation plan, Outline). The final
# revision's spare cells come after the clock tree and are not in the
# placed layout.
UTILIZATION = {"base": 0.620, "ncm_sinr": 0.635, "ncm_sinr_lp": 0.638, "ncm_sinr_184": 0.666}
UTILIZATION_TOLERANCE = 0.010
SPARE_PREFIX = "spare_"
CENTER_DENSITY_MARGIN = 0.0
CHAIN_COUNT = 16
TURNED = {"E", "W", "FE", "FW"}
SCAN_FLOPS = set(ncm_flow.SCAN_TWINS.values())
LOCKUP = "sg13g2_dllrq_1"
PASSING = {"X": re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$"), "Y": re.compile(r"sg13g2_inv_\d+$")}
NEAR = 1.0
HALO = 2.0
PIN_STRIP = 20.0


class Checks:
    def __init__(self):
        self.failed = []
        self.count = 0

    def rule(self, name, ok, detail):
        self.count += 1
        print(f"  {'pass' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failed.append(name)


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def inside(inner, outer, slack=1e-3):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def macro_box(component):
    width, height = ncm_flow.MACRO_SIZES[component["master"]]
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def cell_widths():
    """Cell name to size, from the cells' LEF."""
    sizes = {}
    text = (ncm_flow.platform_dir() / "lef" / "sg13g2_stdcell.lef").read_text()
    for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
        size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def macro_rows(macros, core):
    """Row name for each macro, from its place in the core."""
    rows = {}
    middle = [m for m in macros if abs(macro_box(m)[3] - core[3]) > ncm_flow.ROW_HEIGHT + NEAR
              and abs(macro_box(m)[1] - core[1]) > NEAR]
    top_of_middle = max((macro_box(m)[3] for m in middle), default=None)
    for m in macros:
        box = macro_box(m)
        if m not in middle and box[3] > (core[1] + core[3]) / 2:
            rows[m["name"]] = "N"
        elif m not in middle:
            rows[m["name"]] = "S"
        elif abs(box[3] - top_of_middle) <= NEAR:
            rows[m["name"]] = "C1"
        else:
            rows[m["name"]] = "C2"
    return rows


def check_macros(checks, layout, core, macros):
    print("macros")
    checks.rule("count", len(macros) == 20, f"{len(macros)} macros, the plan has 20")
    outside = [m["name"] for m in macros if not inside(macro_box(m), core)]
    checks.rule("inside core", not outside, ", ".join(outside) or "all inside")
    overlapping = []
    for i, a in enumerate(macros):
        for b in macros[i + 1:]:
            if area(overlap(macro_box(a), macro_box(b))) > 0:
                overlapping.append(f"{a['name']} and {b['name']}")
    checks.rule("no overlap", not overlapping, "; ".join(overlapping) or "none overlap")
    turned = [f"{m['name']} {m['orient']}" for m in macros if m["orient"] in TURNED]
    checks.rule("not turned", not turned, ", ".join(turned) or "no macro turned by 90 degrees")
    unfixed = [m["name"] for m in macros if m["status"] not in ("FIXED", "FIRM")]
    checks.rule("fixed", not unfixed, ", ".join(unfixed) or "all fixed")

    rows = macro_rows(macros, core)
    wanted = {"N": "N", "C1": "FS", "C2": "N", "S": "FS"}
    content = defaultdict(lambda: defaultdict(int))
    wrong = []
    for m in macros:
        row = rows[m["name"]]
        content[row][m["master"]] += 1
        if m["orient"] != wanted[row]:
            wrong.append(f"{m['name']} in row {row} is {m['orient']}")
    checks.rule("orientation", not wrong, "; ".join(wrong) or "rows N and C2 pins south (R0), C1 and S pins north (MX)")
    plan = {"N": (4, 2), "C1": (4, 1), "C2": (4, 0), "S": (5, 0)}
    counts = {row: (content[row][ncm_flow.WIDE], content[row][ncm_flow.BUFFER]) for row in plan}
    checks.rule("rows", counts == plan, " ".join(f"{row}:{w}+{b}" for row, (w, b) in counts.items())
                + " (64x64 + 256x32)")
    return rows


def pin_strip(m):
    """Strip of rows along a macro's pin edge, outside its hard ring."""
    box = macro_box(m)
    if m["orient"] == "N":
        return (box[0] - HALO, box[1] - HALO - PIN_STRIP, box[2] + HALO, box[1] - HALO)
    return (box[0] - HALO, box[3] + HALO, box[2] + HALO, box[3] + HALO + PIN_STRIP)


def check_keepouts(checks, layout, macros, rows):
    print("keep-outs")
    hard = [b["box"] for b in layout.blockages if b["density"] is None and not b["soft"]]
    sizes = cell_widths()
    cells = [c for c in layout.components if c["master"] in sizes and c["x"] is not None]
    bare, closed, empty = [], [], []
    fill = []
    for m in macros:
        box = macro_box(m)
        if not any(inside(box, h) and area(h) > area(box) for h in hard):
            bare.append(m["name"])
        strip = pin_strip(m)
        ring = (box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO)
        if any(area(overlap(b["box"], strip)) > 0 for b in layout.blockages if not inside(b["box"], ring, NEAR)):
            closed.append(m["name"])
        used = sum(area(overlap((c["x"], c["y"], c["x"] + sizes[c["master"]][0], c["y"] + sizes[c["master"]][1]),
                                strip)) for c in cells)
        fill.append(used / area(strip))
        if used == 0:
            empty.append(m["name"])
    checks.rule("hard ring", not bare, ", ".join(bare) or f"{len(macros)} macros in hard placement blockages")
    checks.rule("pin-edge rows", not closed and not empty,
                "; ".join(closed + empty) or
                f"no blockage in the {PIN_STRIP:g} um along each pin edge, cells fill "
                f"{min(fill):.2f} to {max(fill):.2f} of it")


def check_pins(checks, layout):
    print("pins")
    die = layout.die
    sides = defaultdict(list)
    for pin in layout.pins:
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            continue
        x, y = pin["x"], pin["y"]
        side = min((abs(x - die[0]), "west"), (abs(die[2] - x), "east"), (abs(y - die[1]), "south"), (abs(die[3] - y), "north"))[1]
        sides[side].append(pin["name"])
    rules = {
        "north": lambda n: n.startswith("re_"),
        "south": lambda n: n.startswith("s_axi_") or n == "irq_done",
        "west": lambda n: n in ("clk", "axi_clk", "rst_n", "axi_rst_n", "test_mode", "scan_en") or n.startswith("scan_"),
        "east": lambda n: False,
    }
    unplaced = [pin["name"] for pin in layout.pins if pin["use"] not in ("POWER", "GROUND") and pin["x"] is None]
    checks.rule("placed", not unplaced, ", ".join(unplaced[:5]) or "all signal pins placed")
    for side, belongs in rules.items():
        stray = [n for n in sides[side] if not belongs(n)]
        checks.rule(f"{side} edge", not stray, ", ".join(stray[:5]) or f"{len(sides[side])} pins, all of this edge")
    missing = [n for n in ("re_valid", "re_ready", "s_axi_rdata[0]", "irq_done", "clk", "scan_in[0]", "scan_out[15]")
               if not any(n in names for names in sides.values())]
    checks.rule("ports", not missing, ", ".join(missing) or "the plan's ports are there")


def check_density(checks, layout, core, macros, revision):
    print("utilization")
    sizes = cell_widths()
    cells = [c for c in layout.components if c["master"] in sizes and c["x"] is not None]
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells)
    macro_area = sum(area(macro_box(m)) for m in macros)
    hard = [b["box"] for b in layout.blockages if b["density"] is None and not b["soft"]]
    keepout = sum(area(overlap(h, core)) for h in hard) - macro_area
    room = area(core) - macro_area - keepout
    utilization = cell_area / room
    target = UTILIZATION[revision]
    low, high = target - UTILIZATION_TOLERANCE, target + UTILIZATION_TOLERANCE
    spares = [c for c in cells if c["name"].startswith(SPARE_PREFIX)]
    spare_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in spares)
    print(f"  cells {len(cells)}, area {cell_area:.1f} um2; core {area(core):.1f}, macros {macro_area:.1f}, "
          f"keep-out {keepout:.1f}, room {room:.1f} um2")
    print(f"  spare cells {len(spares)}, area {spare_area:.1f} um2 ({spare_area / room:.4f} of the room)")
    checks.rule("utilization", low <= utilization <= high,
                f"{utilization:.3f} against {target} for {revision} (from {low:.3f} to {high:.3f})")
    strips = sum(area(overlap(pin_strip(m), core)) for m in macros)
    print(f"  without the {PIN_STRIP:g} um pin-edge strips ({strips:.1f} um2): "
          f"{cell_area / (room - strips):.3f}")

    # Centre column against the wings
    # Density counts the room that blockages leave: none under a hard one,
    # its share under a partial one.
    lanes = [m for m in macros if "lane" in m["name"]]
    middle = (core[0] + core[2]) / 2
    west = max(macro_box(m)[2] for m in lanes if macro_box(m)[2] < middle)
    east = min(macro_box(m)[0] for m in lanes if macro_box(m)[0] > middle)
    regions = {"west wing": (core[0], core[1], west, core[3]), "centre": (west, core[1], east, core[3]),
               "east wing": (east, core[1], core[2], core[3])}
    density = {}
    for name, region in regions.items():
        used = 0.0
        for c in cells:
            width, height = sizes[c["master"]]
            used += area(overlap((c["x"], c["y"], c["x"] + width, c["y"] + height), region))
        blocked = sum(area(overlap(h, region)) for h in hard)
        blocked += sum(area(overlap(b["box"], region)) * (1 - b["density"] / 100)
                       for b in layout.blockages if b["density"] is not None)
        density[name] = used / max(area(region) - blocked, 1.0)
    wings = max(density["west wing"], density["east wing"])
    checks.rule("centre density", density["centre"] <= wings + CENTER_DENSITY_MARGIN,
                ", ".join(f"{name} {value:.3f}" for name, value in density.items()))


def check_layers(checks, settings):
    print("routing")
    top = settings.get("MAX_ROUTING_LAYER")
    checks.rule("top layer", top == "Metal5", f"MAX_ROUTING_LAYER = {top}")


def check_chains(checks, layout):
    print("scan")
    masters = {c["name"]: c["master"] for c in layout.components}
    by_pin = defaultdict(list)
    output = {}
    for net, pins in layout.nets.items():
        for owner, pin in pins:
            owner = owner.replace("\\", "")
            pin = pin.replace("\\", "")
            by_pin[net].append((owner, pin))
            if owner != "PIN" and pin in ("Q", "X", "Y"):
                output[(owner, pin)] = net
    loads = {net: [(o, p) for o, p in pins] for net, pins in by_pin.items()}

    def next_stop(net):
        """The scan input or scan output that a net reaches through buffers."""
        found, waiting, seen = [], [net], set()
        while waiting:
            current = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in loads.get(current, []):
                if owner == "PIN" and pin.startswith("scan_out["):
                    found.append(("port", pin))
                elif owner != "PIN" and pin == "SCD" and masters.get(owner) in SCAN_FLOPS:
                    found.append(("cell", owner))
                elif owner != "PIN" and pin == "D" and masters.get(owner) == LOCKUP:
                    found.append(("cell", owner))
                elif owner != "PIN" and pin == "A":
                    for out, kind in PASSING.items():
                        if kind.match(masters.get(owner, "")) and (owner, out) in output:
                            waiting.append(output[(owner, out)])
        return found

    # Spare flip-flops lie on no chain until a metal change uses them
    flops = {name for name, master in masters.items()
             if master in SCAN_FLOPS and not name.startswith(SPARE_PREFIX)}
    ports = {owner_pin[1]: net for net, pins in by_pin.items() for owner_pin in pins if owner_pin[0] == "PIN"}
    lengths, broken, visited = {}, [], set()
    for index in range(CHAIN_COUNT):
        port = f"scan_in[{index}]"
        if port not in ports:
            broken.append(f"{port} missing")
            continue
        net, length = ports[port], 0
        while True:
            stops = next_stop(net)
            if len(stops) != 1:
                broken.append(f"chain {index} forks or ends after {length} cells ({len(stops)} next)")
                break
            kind, name = stops[0]
            if kind == "port":
                if name != f"scan_out[{index}]":
                    broken.append(f"chain {index} ends at {name}")
                lengths[index] = length
                break
            if name in visited:
                broken.append(f"chain {index} meets {name} twice")
                break
            visited.add(name)
            length += 1
            net = output.get((name, "Q"))
            if net is None:
                broken.append(f"chain {index} stops at {name}, whose output is open")
                break
    checks.rule("chains", len(lengths) == CHAIN_COUNT and not broken,
                "; ".join(broken[:4]) or f"{len(lengths)} chains from scan_in to scan_out")
    left = flops - visited
    spare_flops = sum(1 for name, master in masters.items() if master in SCAN_FLOPS and name.startswith(SPARE_PREFIX))
    checks.rule("every flop", not left,
                f"{len(left)} scan flops on no chain, such as {min(left)}" if left
                else f"{len(flops)} scan flops, all on chains, and {spare_flops} spare flops")
    if lengths:
        spread = max(lengths.values()) - min(lengths.values())
        checks.rule("balance", spread <= 2, f"{min(lengths.values())} to {max(lengths.values())} cells a chain")


def main(def_path, revision, settings_path):
    print(f"check_floorplan: {def_path}, revision {revision}")
    layout = ncm_flow.Def(def_path)
    settings = ncm_flow.settings(settings_path)
    core = layout.core()
    print(f"  die {layout.die[2] - layout.die[0]:.2f} x {layout.die[3] - layout.die[1]:.2f} um, "
          f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    macros = [c for c in layout.components if c["master"] in ncm_flow.MACRO_SIZES]
    checks = Checks()
    rows = check_macros(checks, layout, core, macros)
    check_keepouts(checks, layout, macros, rows)
    check_pins(checks, layout)
    check_density(checks, layout, core, macros, revision)
    check_layers(checks, settings)
    check_chains(checks, layout)
    print(f"check_floorplan: {checks.count - len(checks.failed)} passed, {len(checks.failed)} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4) or sys.argv[2] not in UTILIZATION:
        sys.exit(f"usage: python3 scripts/check_floorplan.py PLACED.def {'|'.join(UTILIZATION)} [SETTINGS.mk]")
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3] if len(sys.argv) == 4 else ncm_flow.SETTINGS))
