#!/usr/bin/env python3
"""Spare cell check of a layout against its placement"""

import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import ncm_flow  # noqa: E402

PREFIX = "spare_"
TIES = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
DIODE = "sg13g2_antennanp"
FLOP = "sg13g2_sdfrbpq_1"
DELAY = re.compile(r"sg13g2_dlygate\w+$")
LOW_PINS = {"CLK", "RESET_B"}


class Checks:
    def __init__(self):
        self.failed = []
        self.count = 0

    def rule(self, name, faults, detail):
        self.count += 1
        ok = not faults
        print(f"  {'pass' if ok else 'FAIL'}  {name}: {'; '.join(faults[:4]) if faults else detail}"
              + (f" ({len(faults)} in all)" if len(faults) > 4 else ""))
        if not ok:
            self.failed.append(name)


def pin_directions():
    """Cell name to its signal pins and their directions, from the cells' LEF."""
    cells = {}
    text = (ncm_flow.platform_dir() / "lef" / "sg13g2_stdcell.lef").read_text()
    for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
        pins = {}
        for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", match.group(2), re.S):
            if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                continue
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
        cells[match.group(1)] = pins
    return cells


def cluster_of(name):
    return name[len(PREFIX):].split("_", 1)[0]


def is_free(name, master, directions, on_net, ties):
    """A spare with its outputs and diode pin open and its inputs on its cluster's ties."""
    for pin, direction in directions.get(master, {}).items():
        net = on_net.get((name, pin))
        if master == DIODE or direction != "INPUT":
            if net:
                return False
        elif net not in ties or cluster_of(ties[net]) != cluster_of(name):
            return False
    return True


def spares(layout):
    return {c["name"]: c for c in layout.components if c["name"].startswith(PREFIX)}


def main(placed_path, final_path, record_path=None):
    print(f"check_spares: {final_path} against {placed_path}" + (f", change {record_path}" if record_path else ""))
    used = {}
    register_nets = {}
    if record_path:
        try:
            record = json.loads(Path(record_path).read_text())
            used = record["connections"]
            register_nets = record["register_nets"]
        except (OSError, ValueError, KeyError) as error:
            print(f"check_spares: FAIL  no connections in the change's record: {error}")
            return 1
    placed = spares(ncm_flow.Def(placed_path))
    layout = ncm_flow.Def(final_path)
    final = spares(layout)
    directions = pin_directions()
    checks = Checks()

    # Clusters and their contents
    print("clusters")
    clusters = defaultdict(list)
    for name, cell in final.items():
        clusters[cluster_of(name)].append(cell)
    mixes = {cluster: Counter(c["master"] for c in cells) for cluster, cells in clusters.items()}
    common = Counter(map(lambda mix: tuple(sorted(mix.items())), mixes.values())).most_common(1)
    mix = dict(common[0][0]) if common else {}
    checks.rule("present", [] if clusters else ["no spare cell in the layout"],
                f"{len(clusters)} clusters, {len(final)} cells")
    odd = [f"{cluster} differs from the others" for cluster, found in sorted(mixes.items()) if found != mix]
    checks.rule("same mix", odd, ", ".join(f"{count} {master}" for master, count in sorted(mix.items())))
    needs = {"one high tie": lambda m: m == "sg13g2_tiehi", "one low tie": lambda m: m == "sg13g2_tielo",
             "a diode": lambda m: m == DIODE, "a flip-flop": lambda m: m == FLOP,
             "a delay cell": lambda m: bool(DELAY.match(m))}
    lacking = [f"{cluster} has no {what}" for cluster, found in sorted(mixes.items())
               for what, test in needs.items() if not any(test(m) for m in found)]
    checks.rule("contents", lacking, "each cluster has a delay cell, an antenna diode, a scan flip-flop and both ties")

    # Places
    print("placement")
    missing = sorted(set(placed) - set(final))
    added = sorted(set(final) - set(placed))
    checks.rule("all kept", [f"{name} is gone" for name in missing] + [f"{name} is new" for name in added],
                f"the {len(placed)} spare cells of the placement are all in the layout")
    moved = []
    for name in sorted(set(placed) & set(final)):
        before, after = placed[name], final[name]
        for key in ("master", "x", "y", "orient"):
            if before[key] != after[key]:
                moved.append(f"{name} {key} {before[key]} became {after[key]}")
                break
    checks.rule("unmoved", moved, "every spare has its placed master, place and orientation")
    loose = [f"{name} is {cell['status']}" for name, cell in sorted(final.items()) if cell["status"] != "FIXED"]
    checks.rule("fixed", loose, "every spare is FIXED")

    # Connections
    print("connections")
    on_net = {}
    members = defaultdict(list)
    for net, pins in layout.nets.items():
        for owner, pin in pins:
            owner = owner.replace("\\", "")
            if owner in final:
                on_net[(owner, pin)] = net
            members[net].append((owner, pin))
    ties = {}
    for name, cell in final.items():
        if cell["master"] in TIES:
            net = on_net.get((name, TIES[cell["master"]]))
            if net:
                ties[net] = name
    untied, foreign, driven, diodes, clocks = [], [], [], [], []
    aside = ", the change's spares aside" if used else ""
    in_use = set()
    for name, cell in sorted(final.items()):
        master = cell["master"]
        if master not in TIES and not is_free(name, master, directions, on_net, ties):
            in_use.add(name)
        if name in used:
            continue
        for pin, direction in directions.get(master, {}).items():
            net = on_net.get((name, pin))
            if master == DIODE:
                if net:
                    diodes.append(f"{name} {pin} is on {net}")
            elif master in TIES:
                continue
            elif direction == "INPUT":
                tie = ties.get(net)
                if tie is None or cluster_of(tie) != cluster_of(name):
                    untied.append(f"{name} {pin} is on {net or 'no net'}")
                elif master == FLOP and pin in LOW_PINS and TIES.get(final[tie]["master"]) != "L_LO":
                    clocks.append(f"{name} {pin} is tied high")
            elif net:
                driven.append(f"{name} {pin} drives {net}")
    for net, tie in sorted(ties.items()):
        outside = [f"{owner} {pin}" for owner, pin in members[net]
                   if owner in final and cluster_of(owner) != cluster_of(tie) or owner not in final
                   and not re.fullmatch(r"-?\d+|\*", owner)]
        foreign += [f"{net} reaches {item}" for item in outside]
    checks.rule("inputs tied", untied,
                "every input of every spare gate and flip-flop is on a tie of its own cluster" + aside)
    checks.rule("flip-flops held", clocks, "each spare flip-flop's clock and reset are on its cluster's low tie")
    checks.rule("ties own", foreign, f"{len(ties)} tie nets reach their own cluster alone")
    checks.rule("outputs open", driven, "no spare output is on a net" + aside)
    checks.rule("diodes open", diodes, "every spare diode is unconnected" + aside)

    # Spares of the change
    if record_path:
        print("change")
        odd = [f"{name} is in use and not in the change" for name in sorted(in_use - set(used))]
        odd += [f"{name} is in the change and not in use" for name in sorted(set(used) - in_use)]
        checks.rule("in use", odd, f"exactly the {len(used)} spares of the change are in use")
        pins_of = defaultdict(dict)
        for net, pins in layout.nets.items():
            for owner, pin in pins:
                pins_of[owner.replace("\\", "")][pin] = net
        wrong = []
        for name, wanted in sorted(used.items()):
            if name not in final:
                wrong.append(f"{name} is no spare of the layout")
                continue
            for pin in sorted(set(wanted) | set(directions.get(final[name]["master"], {}))):
                found = on_net.get((name, pin))
                if found != wanted.get(pin):
                    wrong.append(f"{name} {pin} is on {found or 'no net'}, the change puts it on "
                                 f"{wanted.get(pin) or 'no net'}")
        for flop, wanted in sorted(register_nets.items()):
            found = pins_of.get(flop, {}).get("D")
            if found != wanted:
                wrong.append(f"{flop} D is on {found or 'no net'}, the change puts it on {wanted}")
        checks.rule("wired as the change", wrong, f"every pin of the {len(used)} spares and the "
                    f"{len(register_nets)} D pins on the nets of the change")

    print(f"check_spares: {checks.count - len(checks.failed)} passed, {len(checks.failed)} failed")
    return 1 if checks.failed else 0


def nearest(layout_path, prefix, count=4):
    """The spare clusters nearest the cells whose names start with a prefix."""
    layout = ncm_flow.Def(layout_path)
    targets = [c for c in layout.components if c["name"].startswith(prefix) and c["x"] is not None]
    if not targets:
        sys.exit(f"check_spares: no cell named {prefix}*")
    x = sum(c["x"] for c in targets) / len(targets)
    y = sum(c["y"] for c in targets) / len(targets)
    print(f"nearest spares to {len(targets)} cells {prefix}*, centred at {x:.1f} {y:.1f} um")
    clusters = defaultdict(list)
    for cell in spares(layout).values():
        clusters[cluster_of(cell["name"])].append(cell)
    ranked = []
    for cluster, cells in clusters.items():
        middle_x = sum(c["x"] for c in cells) / len(cells)
        middle_y = sum(c["y"] for c in cells) / len(cells)
        ranked.append((abs(middle_x - x) + abs(middle_y - y), cluster, middle_x, middle_y, cells))
    for distance, cluster, middle_x, middle_y, cells in sorted(ranked)[:count]:
        print(f"  cluster {cluster} centred at {middle_x:.1f} {middle_y:.1f} um, {distance:.1f} um away (x + y)")
        for cell in sorted(cells, key=lambda c: c["name"]):
            print(f"    {cell['name']:28s} {cell['master']:22s} {cell['x']:9.2f} {cell['y']:8.2f} {cell['orient']}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "--near":
        sys.exit(nearest(sys.argv[3], sys.argv[2]))
    if len(sys.argv) == 5 and sys.argv[3] == "--change":
        sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[4]))
    if len(sys.argv) != 3:
        sys.exit("usage: python3 scripts/check_spares.py PLACED.def FINAL.def [--change RECORD.json]\n"
                 "       python3 scripts/check_spares.py --near PREFIX FINAL.def")
    sys.exit(main(sys.argv[1], sys.argv[2]))
