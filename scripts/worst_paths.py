#!/usr/bin/env python3
# Worst paths of a sign-off run

import argparse
import json
import re
import sys
from pathlib import Path

CHECKS = [
    ("setup", "func", "slow"),
    ("hold", "func", "fast"),
    ("hold", "func", "slow"),
    ("hold", "shift", "fast"),
    ("hold", "shift", "slow"),
]
SIDES = {"setup": "max", "hold": "min"}
ROW = re.compile(r"^\s*(?:(\d+)\s+([-\d.]+)\s+)?([-\d.]+)?\s+([-\d.]+)\s+([-\d.]+)\s+(?:([v^])\s+)?(.*)$")
CELL = re.compile(r"^(\S+)/(\S+) \((\S+)\)$")
CLOCK_EDGE = re.compile(r"^clock \S+ \((rise|fall) edge\)$|^clock source latency$|^clock network delay")


def fail(message):
    print(f"worst_paths: {message}", file=sys.stderr)
    sys.exit(1)


def corner_folder(run, mode, role):
    folders = sorted((run / "timing" / mode).glob(f"{role}_*"))
    if len(folders) != 1:
        fail(f"expected one {role} corner under {run / 'timing' / mode}, found {len(folders)}")
    return folders[0]


# Read the timer's slack table
def read_slacks(folder, side):
    worst = None
    slacks = []
    with open(folder / "sta.tsv") as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and fields[1] == side:
                worst = float(fields[2])
            elif fields[0] == "slack" and fields[1] == side:
                slacks.append(float(fields[4]))
    if worst is None or not slacks:
        fail(f"{folder / 'sta.tsv'} holds no {side} slacks")
    return worst, slacks


# Split a path report into paths
def read_paths(report):
    text = report.read_text()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    paths = [parse_path(block) for block in blocks if block.startswith("Startpoint: ")]
    if not paths:
        fail(f"{report} holds no paths")
    return paths


def parse_path(block):
    lines = block.splitlines()
    path = {"start": "", "end": "", "end_kind": "", "group": "", "slack": None,
            "launch": [], "data": [], "capture": [], "adjust": []}
    head = " ".join(line.strip() for line in lines[:4])
    match = re.search(r"Startpoint: (\S+)(?: \(([^)]*)\))?", head)
    path["start"] = match.group(1)
    match = re.search(r"Endpoint: (\S+)(?: \(([^)]*)\))?", head)
    path["end"] = match.group(1)
    path["end_kind"] = match.group(2) or ""
    section = "launch"
    for line in lines:
        if line.startswith("Path Group: "):
            path["group"] = line.split(": ", 1)[1]
            continue
        if line.startswith("Path Type: "):
            continue
        if "data arrival time" in line and section == "launch":
            section = "capture"
            continue
        if "data required time" in line:
            section = "done"
            continue
        found = re.match(r"^\s*(-?[\d.]+)\s+slack \((\w+)\)", line)
        if found:
            path["slack"] = float(found.group(1))
            continue
        if section not in ("launch", "capture"):
            continue
        match = ROW.match(line)
        if not match:
            continue
        fanout, cap, slew, delay, time, edge, what = match.groups()
        row = {"fanout": fanout, "cap": cap, "slew": slew, "delay": float(delay), "time": float(time), "edge": edge or "", "what": what.strip()}
        if section == "capture" and not row["edge"] and not CLOCK_EDGE.match(row["what"]):
            path["adjust"].append(row)
        else:
            path[section].append(row)
    if path["slack"] is None:
        fail(f"no slack in the path from {path['start']} to {path['end']}")

    # Launch clock up to the start pin, data after it
    rows = path["launch"]
    split = len(rows)
    for index, row in enumerate(rows):
        if row["what"].startswith("input external delay"):
            split = index
            break
        if row["what"].startswith(path["start"] + "/") and row["fanout"] is None:
            split = index + 1
            break
    path["launch"], path["data"] = rows[:split], rows[split:]
    if path["data"]:
        path["end_pin"] = path["data"][-1]["what"].split(" (")[0]
    else:
        path["end_pin"] = path["end"]
    return path


# Figures of one path
# A clock's latency counts from its edge, so that setup paths, whose
# capture edge is a period later, compare with hold paths.
def latency(rows):
    if not rows:
        return 0.0
    edges = [row["time"] for row in rows if CLOCK_EDGE.match(row["what"]) and row["what"].endswith("edge)")]
    return rows[-1]["time"] - (edges[0] if edges else 0.0)


def describe(path, side):
    launch = latency(path["launch"])
    capture = latency(path["capture"])
    data = path["data"]
    start = path["launch"][-1]["time"] if path["launch"] else 0.0
    arrival = data[-1]["time"] if data else start
    cells = [row for row in data if row["fanout"] is not None and CELL.match(row["what"])]
    lines = []
    lines.append(f"  slack {path['slack']:+.4f} ns, group {path['group']}")
    lines.append(f"  from  {path['start']}")
    lines.append(f"  to    {path['end_pin']}" + (f" ({path['end_kind']})" if path["end_kind"] else ""))
    lines.append(f"  clock latency at start {launch:.4f}, at end {capture:.4f} (end minus start {capture - launch:+.4f}); "
                 f"data {arrival - start:.4f} through {len(cells)} cells")
    for row in path["adjust"]:
        lines.append(f"  {row['what']:<32} {row['delay']:+.4f}")

    # Largest steps of the data path
    for row in sorted(cells, key=lambda row: -row["delay"])[:3]:
        lines.append(f"    {row['delay']:.4f}  {row['what']}, fanout {row['fanout']}, "
                     f"{float(row['cap']):.1f} fF, slew {float(row['slew']):.3f}")
    return lines


def summarize(run, count):
    name = run.name
    report = run / "report.json"
    header = [f"Worst paths of sign-off run {name}, written by scripts/worst_paths.py from {run}"]
    if report.exists():
        facts = json.loads(report.read_text())
        # Name the layout by the DEF beside its GDS: a run on a frozen floorplan lists the base DEF too
        inputs = facts.get("inputs", {})
        folders = {str(Path(path).parent) for path in inputs if path.endswith(".gds")}
        layout = [(path, digest) for path, digest in inputs.items()
                  if path.endswith(".def") and str(Path(path).parent) in folders]
        header.append(f"verdict {facts.get('verdict', '?')}, release {facts.get('release', '?')}, "
                      + (f"{layout[0][0]} sha256 {layout[0][1][:16]}" if layout else "layout not named"))
    header.append("Times in ns. Clock latencies count from the clock edge to the start and end registers.")
    header.append("The largest data steps give a driver's delay with its output wire, its fanout, load and output slew.")
    out = header + [""]
    for check, mode, role in CHECKS:
        folder = corner_folder(run, mode, role)
        side = SIDES[check]
        print(f"worst_paths: {name} {check} {mode} {folder.name}", file=sys.stderr)
        worst, slacks = read_slacks(folder, side)
        paths = sorted(read_paths(folder / f"{check}.rpt"), key=lambda path: path["slack"])
        if abs(paths[0]["slack"] - worst) > 1e-3:
            fail(f"{folder / (check + '.rpt')} starts at {paths[0]['slack']:+.4f}, sta.tsv's worst is {worst:+.4f}")
        near = sum(1 for slack in slacks if slack < worst + 0.05)
        out.append(f"== {check}, {mode}, {folder.name}: worst {worst:+.4f} ns, "
                   f"{near} of {len(slacks)} checks within 50 ps of it")
        groups = {}
        for path in paths:
            groups.setdefault(path["group"], path["slack"])
        out.append("   worst by group: " + ", ".join(f"{group} {slack:+.4f}" for group, slack in groups.items()))
        for number, path in enumerate(paths[:count], 1):
            out.append(f"-- path {number}")
            out.extend(describe(path, side))
        out.append("")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Excerpts of a sign-off run's worst setup and hold paths")
    parser.add_argument("run", type=Path, help="sign-off run folder, such as build/signoff/ncm")
    parser.add_argument("output", type=Path, help="text file to write")
    parser.add_argument("--count", type=int, default=3, help="paths for each check")
    arguments = parser.parse_args()
    if not (arguments.run / "timing").is_dir():
        fail(f"{arguments.run} has no timing folder")
    text = summarize(arguments.run, arguments.count)
    arguments.output.write_text(text)
    print(f"worst_paths: wrote {arguments.output}", file=sys.stderr)


if __name__ == "__main__":
    main()
