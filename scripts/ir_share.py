#!/usr/bin/env python3
# Static drop against the block's share of each rail

import argparse
import re
import sys

ACTIVITIES = ["propagated", "uniform"]
NETS = ["VDD", "VSS"]


def fail(message):
    print(f"ir_share: FAIL, {message}")
    sys.exit(1)


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path} can't be read ({error.strerror})")

    # Collect each grid solution under its activity
    drops = {}
    activity = None
    net = None
    for number, line in enumerate(lines, start=1):
        heading = re.match(r"^=== (\S+) activity$", line)
        if heading:
            activity = heading.group(1)
            if activity not in ACTIVITIES:
                fail(f"{path}:{number}: unknown activity {activity}")
            continue
        named = re.match(r"^Net\s*:\s*(\S+)\s*$", line)
        if named:
            net = named.group(1)
            continue
        if line.startswith("Percentage drop"):
            value = re.match(r"^Percentage drop\s*:\s*([0-9.]+(?:[eE][-+]?[0-9]+)?)\s*%\s*$", line)
            if not value:
                fail(f"{path}:{number}: unparsed line {line!r}")
            if activity is None or net not in NETS:
                fail(f"{path}:{number}: a drop outside an activity's section or of an unknown net")
            if (activity, net) in drops:
                fail(f"{path}:{number}: {net} solved twice at the {activity} activity")
            drops[(activity, net)] = float(value.group(1))
            net = None

    # Every rail at every activity, or the bound is unknown
    missing = [f"{net} at {activity}" for activity in ACTIVITIES for net in NETS if (activity, net) not in drops]
    if missing:
        fail(f"{path} lacks the drop of {', '.join(missing)}")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Hold the IR report's larger drop of each rail to the block's share")
    parser.add_argument("report", help="ir_report.rpt of make ir-report")
    parser.add_argument("--share", type=float, required=True, help="the block's share of each rail, in percent")
    parser.add_argument("--pending", help="the project's list of open items, a row each: KEY REASON")
    parser.add_argument("--key", help="the row that lists this revision's bound as a known miss")
    arguments = parser.parse_args()

    # A listed miss is still judged, and a row with nothing under it fails
    listed = None
    if arguments.pending and arguments.key:
        try:
            rows = [line.split(None, 1) for line in open(arguments.pending) if line.strip()]
        except OSError as error:
            fail(f"{arguments.pending} can't be read ({error.strerror})")
        listed = next((row[1].strip() for row in rows if row[0] == arguments.key), None)

    # Read both activities
    drops = read_report(arguments.report)
    for activity in ACTIVITIES:
        print(f"ir_share: {activity:10s} " + ", ".join(f"{net} {drops[(activity, net)]:.2f}%" for net in NETS))

    # Judge each rail's bound, the larger drop
    over = []
    for net in NETS:
        bound = max(drops[(activity, net)] for activity in ACTIVITIES)
        print(f"ir_share: {net} bound {bound:.2f}% against a share of {arguments.share:.2f}%")
        if bound > arguments.share:
            over.append(f"{net} {bound:.2f}%")
    if over and listed:
        print(f"ir_share: OPEN, over the share of {arguments.share:.2f}%: {', '.join(over)}, "
              f"listed in {arguments.pending} as {arguments.key}")
        return
    if over:
        fail(f"over the share of {arguments.share:.2f}%: {', '.join(over)}")
    if listed:
        fail(f"both rails are within {arguments.share:.2f}%, but {arguments.pending} still lists {arguments.key}")
    print(f"ir_share: PASS, both rails within {arguments.share:.2f}%")


if __name__ == "__main__":
    main()
