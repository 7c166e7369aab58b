#!/usr/bin/env python3
"""Net capacitance of one layout's SPEFs compared"""

import argparse
import re
import statistics
import sys
import time
from dataclasses import dataclass
from pathlib import Path

UNITS = {"F": 1e15, "PF": 1e3, "FF": 1.0, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3}


class SpefError(Exception):
    pass


@dataclass
class Net:
    total_ff: float
    coupling_ff: float = 0.0
    resistance_ohm: float = 0.0


def unit(fields, name):
    if len(fields) != 3 or fields[2].upper() not in UNITS:
        raise SpefError(f"unknown {name} {' '.join(fields[1:])}")
    return float(fields[1]) * UNITS[fields[2].upper()]


def read_spef(path):
    names = {}
    nets = {}
    units = {}
    section = None
    net = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                section, net = read_line(fields, section, net, names, nets, units)
            except (ValueError, SpefError) as error:
                raise SpefError(f"{path}:{number}: {error}: {line.strip()[:80]}")
    if not nets:
        raise SpefError(f"{path}: no net")
    return nets


def read_line(fields, section, net, names, nets, units):
    """Take one line into the nets, and give the section and net that follow it"""
    key = fields[0]
    if key == "*C_UNIT":
        units["C"] = unit(fields, "capacitance unit")
    elif key == "*R_UNIT":
        units["R"] = unit(fields, "resistance unit")
    elif key == "*NAME_MAP":
        return "names", None
    elif key == "*PORTS":
        return "ports", None
    elif key == "*D_NET":
        if len(fields) != 3:
            raise SpefError("unread net")
        if "C" not in units or "R" not in units:
            raise SpefError("net before the units")
        net = Net(float(fields[2]) * units["C"])
        nets[names.get(fields[1], fields[1]).replace("\\", "")] = net
        return "net", net
    elif key in ("*CONN", "*CAP", "*RES"):
        if net is None:
            raise SpefError(f"{key} outside a net")
        return key, net
    elif key == "*END":
        return None, None
    elif section == "names" and key.startswith("*") and len(fields) == 2:
        names[key] = fields[1]
    elif section == "*CAP" and len(fields) == 3:
        float(fields[2])
    elif section == "*CAP" and len(fields) == 4:
        net.coupling_ff += float(fields[3]) * units["C"]
    elif section == "*RES" and len(fields) == 4:
        net.resistance_ohm += float(fields[3]) * units["R"]
    elif section == "*CONN" and key in ("*I", "*P"):
        pass
    elif section == "ports" and len(fields) >= 2 or section is None and key.startswith("*"):
        pass
    elif section == "names" and key.startswith("*"):
        return None, net
    else:
        raise SpefError("unread line")
    return section, net


def percentiles(values):
    values = sorted(values)
    picks = [values[min(len(values) - 1, int(share * len(values)))] for share in (0.05, 0.5, 0.95)]
    return "/".join(f"{value:.2f}" for value in picks)


def compare(label, names, reference, other):
    total_reference = sum(reference[name].total_ff for name in names)
    total_other = sum(other[name].total_ff for name in names)
    coupling_reference = sum(reference[name].coupling_ff for name in names)
    coupling_other = sum(other[name].coupling_ff for name in names)
    ratios = [other[name].total_ff / reference[name].total_ff for name in names if reference[name].total_ff > 0]
    resistance_reference = sum(reference[name].resistance_ohm for name in names)
    resistance_other = sum(other[name].resistance_ohm for name in names)
    print(
        f"  {label:<22} {len(names):>7} {total_reference / len(names):>9.2f} {total_reference / 1e3:>10.3f}"
        f" {total_other / 1e3:>10.3f} {total_other / total_reference:>7.3f} {percentiles(ratios):>16}"
        f" {coupling_reference / total_reference:>6.0%} {coupling_other / total_other:>6.0%}"
        f" {resistance_other / resistance_reference:>7.3f}"
    )


HEADINGS = (
    f"  {'nets':<22} {'count':>7} {'mean fF':>9} {'total pF':>10} {'other pF':>10} {'ratio':>7}"
    f" {'5%/50%/95% net':>16} {'coupl.':>6} {'other':>6} {'R ratio':>7}"
)


def main():
    parser = argparse.ArgumentParser(description="Compare the net parasitics of SPEFs of one layout")
    parser.add_argument("reference", help="SPEF that the others are compared with")
    parser.add_argument("others", nargs="+", help="SPEFs of the same layout")
    parser.add_argument("--sample", action="append", default=[], metavar="LABEL=REGEX",
                        help="a group of nets by full-name pattern, reported apart")
    parser.add_argument("--short-ff", type=float, default=2.0,
                        help="nets below this capacitance in the reference are reported as short local nets")
    arguments = parser.parse_args()

    samples = []
    for text in arguments.sample:
        label, _, pattern = text.partition("=")
        if not label or not pattern:
            sys.exit(f"spef_compare: sample '{text}' is not LABEL=REGEX")
        samples.append((label, re.compile(pattern)))

    spefs = {}
    for path in [arguments.reference, *arguments.others]:
        start = time.monotonic()
        print(f"spef_compare: reading {path}", flush=True)
        try:
            spefs[path] = read_spef(path)
        except (OSError, ValueError, SpefError) as error:
            sys.exit(f"spef_compare: {error}")
        print(f"spef_compare: {len(spefs[path])} nets in {time.monotonic() - start:.1f} s", flush=True)

    reference = spefs[arguments.reference]
    names = sorted(reference)
    groups = [("all nets", names)]
    for label, pattern in samples:
        members = [name for name in names if pattern.fullmatch(name)]
        if not members:
            sys.exit(f"spef_compare: sample {label} matches no net")
        groups.append((label, members))
    short = [name for name in names if 0 < reference[name].total_ff < arguments.short_ff]
    if short:
        groups.append((f"< {arguments.short_ff:g} fF", short))

    print("ratio: other over reference; coupl., other: coupling share of each; R ratio: summed wire resistance")
    for path in arguments.others:
        other = spefs[path]
        missing = set(reference) ^ set(other)
        if missing:
            sys.exit(f"spef_compare: {len(missing)} nets in one SPEF only, such as {sorted(missing)[0]}")
        print(f"{Path(path).name} against {Path(arguments.reference).name}")
        print(HEADINGS)
        for label, members in groups:
            compare(label, members, reference, other)


if __name__ == "__main__":
    main()
