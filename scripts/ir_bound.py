#!/usr/bin/env python3
# Bound power against workload power, tile by tile

import argparse
import csv
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"ir_bound: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path, columns):
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows or any(column not in rows[0] for column in columns):
        fail(f"{path} lacks the columns {', '.join(columns)}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compare the IR report's instance powers with a workload's")
    parser.add_argument("bound", help="ir_instances.tsv of make ir-report: instance, place and power at each activity")
    parser.add_argument("workload", help="instance powers of the workload run: instance, total_w")
    parser.add_argument("--activity", default="uniform", help="the activity that must bound the workload")
    parser.add_argument("--tile", type=float, default=75.6, help="tile edge in um, the supply pins' pitch")
    parser.add_argument("--clock", default=r"^clkbuf_|^clkload|^axi_clk_root|u_gate\.u_cell$|u_clock_gate\.u_cell$",
                        help="names of the clock tree's instances, whose power no glitch raises")
    parser.add_argument("--least", type=float, default=1.0,
                        help="headroom over the workload, in units of its power outside the clock tree, "
                             "below which a tile fails")
    arguments = parser.parse_args()

    # Read both runs
    bound = read_table(arguments.bound, ["instance", "x_um", "y_um", arguments.activity + "_w"])
    activities = [column[:-2] for column in bound[0] if column.endswith("_w")]
    workload = {row["instance"]: float(row["total_w"]) for row in read_table(arguments.workload, ["instance", "total_w"])}
    print(f"ir_bound: {len(bound)} instances in the bound, {len(workload)} in the workload")
    missing = [row["instance"] for row in bound if row["instance"] not in workload]
    if len(missing) > len(bound) // 100:
        fail(f"{len(missing)} instances of the bound are not in the workload, such as {missing[0]}")

    # Sum each run by tile
    clock = re.compile(arguments.clock)
    tiles = defaultdict(lambda: defaultdict(float))
    for row in bound:
        key = (int(float(row["x_um"]) // arguments.tile), int(float(row["y_um"]) // arguments.tile))
        worked = workload.get(row["instance"], 0.0)
        tiles[key]["workload"] += worked
        if not clock.search(row["instance"]):
            tiles[key]["data"] += worked
        for activity in activities:
            tiles[key][activity] += float(row[activity + "_w"])
    total = {name: sum(tile[name] for tile in tiles.values()) for name in ["workload", "data"] + activities}
    print("ir_bound: " + ", ".join(f"{name} {power * 1e3:.1f} mW" for name, power in total.items()))

    # Headroom of each tile: the bound's excess over the workload, in units of
    # the workload's power outside the clock tree, which glitches could raise
    floor = total["workload"] / len(tiles) / 100
    powered = {key: tile for key, tile in tiles.items() if tile["workload"] > floor}
    print(f"ir_bound: {len(powered)} tiles of {arguments.tile} um carry workload power")

    def headroom(tile, activity):
        return (tile[activity] - tile["workload"]) / max(tile["data"], 1e-12)

    for activity in activities:
        ranked = sorted((headroom(tile, activity), key) for key, tile in powered.items())
        least, (column, row) = ranked[0]
        print(f"ir_bound: {activity}: least headroom {least:.2f} at x {column * arguments.tile:.1f} "
              f"y {row * arguments.tile:.1f} um, {sum(1 for item in ranked if item[0] < arguments.least)} tiles "
              f"under {arguments.least}")
    ranked = sorted((headroom(tile, arguments.activity), key, tile) for key, tile in powered.items())
    for least, (column, row), tile in ranked[:5]:
        print(f"  x {column * arguments.tile:7.1f} y {row * arguments.tile:6.1f} um: "
              f"{tile[arguments.activity] * 1e3:.3f} mW {arguments.activity}, {tile['workload'] * 1e3:.3f} mW workload "
              f"of which {tile['data'] * 1e3:.3f} mW outside the clock tree, headroom {least:.2f}")
    failing = [item for item in ranked if item[0] < arguments.least]
    if failing:
        fail(f"{arguments.activity}: {len(failing)} tiles have less than {arguments.least} of headroom")
    print(f"ir_bound: PASS, {arguments.activity} exceeds the workload in every tile by at least "
          f"{ranked[0][0]:.2f} times its power outside the clock tree")

if __name__ == "__main__":
    main()
