#!/usr/bin/env python3
"""Antenna violations on the nets of a metal change"""

import argparse
import json
import re
import sys
from pathlib import Path

ROUTE_AGAIN = 3
COUNT = re.compile(r"^eco route: (\d+) nets over the antenna ratios$", re.M)


def read_report(path):
    """Nets of an antenna report with the pins that break a rule."""
    violations = {}
    net = None
    pin = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        stripped = line.strip()
        if stripped.startswith("Net:"):
            net = stripped.split(None, 1)[1].replace("\\", "")
            pin = None
        elif stripped.startswith("Pin:"):
            if net is None:
                raise ValueError("%s line %d: pin outside a net" % (path, number))
            pin = stripped.split()[1]
        elif "(VIOLATED)" in stripped:
            if pin is None:
                raise ValueError("%s line %d: violation outside a pin" % (path, number))
            violations.setdefault(net, [])
            if pin not in violations[net]:
                violations[net].append(pin)
    return violations


def main():
    parser = argparse.ArgumentParser(
        description="judge the antenna check of a routed change; exit 0 when its nets are clean, %d when "
                    "nets without a diode break a rule and were added to the diode list, 1 otherwise" % ROUTE_AGAIN)
    parser.add_argument("report", help="the router session's antenna report")
    parser.add_argument("log", help="the router session's log, with the count of nets over the ratios")
    parser.add_argument("record", help="JSON record of the change")
    parser.add_argument("diodes", help="list of the change's nets that get a spare diode, one a line")
    args = parser.parse_args()

    # Count from the session and nets from the report
    try:
        counts = COUNT.findall(Path(args.log).read_text())
        violations = read_report(args.report)
        with open(args.record) as stream:
            record = json.load(stream)
        given = [line.strip() for line in Path(args.diodes).read_text().splitlines() if line.strip()]
    except (OSError, ValueError, KeyError) as error:
        print("antennas: FAIL  %s" % error)
        return 1
    if len(counts) != 1:
        print("antennas: FAIL  %d antenna counts in %s, expected one" % (len(counts), args.log))
        return 1
    if int(counts[0]) != len(violations):
        print("antennas: FAIL  the check counted %s nets over the ratios, the report lists %d" %
              (counts[0], len(violations)))
        return 1
    change = set(record["nets"])
    diodes = record.get("diodes", {})
    print("antennas: %d nets over the ratios in the layout, the change has %d nets and %d spare diodes" %
          (len(violations), len(change), len(diodes)))

    # Nets of the change
    inside = sorted(net for net in violations if net in change)
    outside = sorted(net for net in violations if net not in change)
    if outside:
        print("antennas: %d nets outside the change, held as the start has them, first %s" %
              (len(outside), " ".join(outside[:3])))
    for net in inside:
        print("antennas:   %-24s %s  (%s)" % (net, " ".join(violations[net]),
                                           "with diode " + diodes[net] if net in diodes else "no diode"))
    if not inside:
        print("antennas: pass  no net of the change over the antenna ratios")
        return 0
    cured = [net for net in inside if net in given or net in diodes]
    if cured:
        print("antennas: FAIL  %d nets of the change over the ratios with a spare diode: %s" %
              (len(cured), " ".join(cured)))
        return 1
    with open(args.diodes, "a") as stream:
        stream.writelines(net + "\n" for net in inside)
    print("antennas: %d nets of the change over the ratios get the nearest free spare diode: %s" %
          (len(inside), " ".join(inside)))
    return ROUTE_AGAIN


if __name__ == "__main__":
    sys.exit(main())
