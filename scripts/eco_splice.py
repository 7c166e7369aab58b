#!/usr/bin/env python3
# Splice a change's routed nets into its layout

import argparse
import json
import sys

from eco_def import Def, Net, escape, unescape


def section(layout, start, end):
    return layout.lines[start + 1:end]


def main():
    parser = argparse.ArgumentParser(description="take the routed nets of a change into the patched DEF")
    parser.add_argument("start", help="DEF before the change")
    parser.add_argument("patched", help="DEF with the change and its nets unrouted")
    parser.add_argument("routed", help="the router's DEF of the scratch session")
    parser.add_argument("record", help="JSON record of the change")
    parser.add_argument("output", help="DEF to write")
    args = parser.parse_args()

    with open(args.record) as stream:
        record = json.load(stream)
    change = [escape(net) for net in record["nets"]]
    failures = []

    print("splice: reading the three layouts", flush=True)
    start = Def(args.start)
    patched = Def(args.patched)
    routed = Def(args.routed)

    # Cells as they were
    for name, layout in (("patched", patched), ("routed", routed)):
        if layout.components != start.components:
            added = set(layout.components) - set(start.components)
            removed = set(start.components) - set(layout.components)
            moved = [cell for cell in set(layout.components) & set(start.components)
                     if layout.components[cell] != start.components[cell]]
            failures.append("%s layout: %d cells added, %d removed, %d moved or resized" %
                            (name, len(added), len(removed), len(moved)))

    # Held nets as the router found them
    moved = []
    for name in patched.net_order:
        if name in change:
            continue
        before = patched.nets[name].text()
        after = routed.nets[name].text().replace("+ FIXED ", "+ ROUTED ", 1) if name in routed.nets else None
        if after != before:
            moved.append(name)
    print("splice: %d held nets, %d of them changed by the router" % (len(patched.nets) - len(change), len(moved)))
    if moved:
        failures.append("the router changed %d held nets, first %s" % (len(moved), unescape(moved[0])))

    # Take the change's wiring
    nets = dict(patched.nets)
    for name in change:
        if name not in routed.nets or not routed.nets[name].routed:
            failures.append("net %s has no wiring from the router" % unescape(name))
            continue
        if sorted(routed.nets[name].pins) != sorted(patched.nets[name].pins):
            failures.append("net %s has other pins after routing" % unescape(name))
        nets[name] = Net(name, routed.nets[name].lines)
    patched.write(args.output, nets, patched.net_order)

    # Compare with the start
    result = Def(args.output)
    changed = sorted(name for name in set(start.nets) | set(result.nets)
                     if name not in start.nets or name not in result.nets
                     or start.nets[name].text() != result.nets[name].text())
    outside = [name for name in changed if name not in change]
    before_nets = start.lines[:start.nets_start]
    after_nets = result.lines[:result.nets_start]
    if before_nets != after_nets or start.lines[start.nets_end:] != result.lines[result.nets_end:]:
        failures.append("the layout differs from the start outside its nets")
    print("splice: %d nets differ from the start, %d of them outside the change" % (len(changed), len(outside)))
    for name in changed:
        print("splice:   %s%s" % (unescape(name), "" if name in change else "  (not in the change)"))
    if outside:
        failures.append("%d nets outside the change differ from the start" % len(outside))

    for failure in failures:
        print("splice: FAIL  %s" % failure)
    if failures:
        return 1
    print("splice: wrote %s, only the change's %d nets rerouted" % (args.output, len(change)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
