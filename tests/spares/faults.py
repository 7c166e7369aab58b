#!/usr/bin/env python3
"""Faulty copies of a final revision's layout and netlist"""

import re
import sys
from pathlib import Path


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def chain_pair(chains):
    """Two neighbouring design flip-flops from the middle of chain 5."""
    members, chain = [], None
    for line in Path(chains).read_text().splitlines():
        if line.startswith("chain "):
            chain = int(line.split()[1])
        elif chain == 5:
            members.append(line.strip())
    middle = len(members) // 2
    return members[middle], members[middle + 1]


def netlist_scd(text, name):
    """Span of the net on a cell's SCD pin in a netlist."""
    start = re.search(r"\s\\?" + re.escape(name) + r"\s*\(", text)
    if not start:
        sys.exit(f"faults: no cell {name} in the netlist")
    end = text.index(");", start.end())
    pin = re.compile(r"\.SCD\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)").search(text, start.end(), end)
    return pin.span(1)


def skip_netlist(source, target, chains):
    # Feed the next flip-flop from the scan input of the one before it, and leave that input open
    first, second = chain_pair(chains)
    text = Path(source).read_text()
    first_span = netlist_scd(text, first)
    second_span = netlist_scd(text, second)
    edits = {first_span: "", second_span: text[slice(*first_span)]}
    for (low, high), net in sorted(edits.items(), reverse=True):
        text = text[:low] + net + text[high:]
    Path(target).write_text(text)
    print(first)


def nets_section(text):
    match = re.search(r"^NETS\s+\d+\s*;.*?^END NETS", text, re.S | re.M)
    return match.start(), match.end()


def skip_def(source, target, chains):
    # Move the next flip-flop's scan input onto the net of the one before it, in that one's place
    first, second = (def_name(name) for name in chain_pair(chains))
    text = Path(source).read_text()
    low, high = nets_section(text)
    nets = text[low:high]
    second_pin = f"( {second} SCD )"
    first_pin = f"( {first} SCD )"
    if second_pin not in nets or first_pin not in nets:
        sys.exit(f"faults: no scan input of {first} or {second} in the DEF")
    nets = nets.replace(second_pin, "", 1).replace(first_pin, second_pin, 1)
    Path(target).write_text(text[:low] + nets + text[high:])
    print(first.replace("\\", ""))


def thin_def(source, target, step):
    # Remove every n-th standard cell
    text = Path(source).read_text()
    lines, count, removed = [], 0, 0
    inside = False
    for line in text.splitlines(keepends=True):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside and line.lstrip().startswith("- ") and " sg13g2_" in line:
            count += 1
            if count % step == 0:
                removed += 1
                continue
        lines.append(line)
    Path(target).write_text("".join(lines))
    print(removed)


def spare_lines(text, kind):
    match = re.search(rf"^\s*- (spare_\w+_{kind}) \S+ \+ FIXED \( (\d+) (\d+) \) (\w+) ;$", text, re.M)
    if not match:
        sys.exit(f"faults: no spare {kind} in the DEF")
    return match


def move_spare(source, target):
    # Shift one spare gate by a site
    text = Path(source).read_text()
    match = spare_lines(text, "nand2_0")
    moved = match.group(0).replace(f"( {match.group(2)} {match.group(3)} )",
                                   f"( {int(match.group(2)) + 480} {match.group(3)} )")
    Path(target).write_text(text.replace(match.group(0), moved, 1))
    print(match.group(1))


def drop_spare(source, target):
    # Remove one spare delay cell
    text = Path(source).read_text()
    match = spare_lines(text, "delay")
    Path(target).write_text(text.replace(match.group(0) + "\n", "", 1))
    print(match.group(1))


def use_spare(source, target):
    # Hang a spare output on the first design net
    text = Path(source).read_text()
    name = spare_lines(text, "nor2_0").group(1)
    low, high = nets_section(text)
    nets = text[low:high]
    entry = re.search(r"^\s*- (?!spare_)(\S+) \(", nets, re.M)
    nets = nets[:entry.end() - 1] + f"( {name} Y ) (" + nets[entry.end():]
    Path(target).write_text(text[:low] + nets + text[high:])
    print(f"{name} Y on {entry.group(1)}")


def open_spare(source, target):
    # Take one spare input off its tie
    text = Path(source).read_text()
    name = spare_lines(text, "or2_0").group(1)
    pin = f" ( {name} A )"
    if pin not in text:
        sys.exit(f"faults: {name} A is on no net")
    Path(target).write_text(text.replace(pin, "", 1))
    print(f"{name} A")


if __name__ == "__main__":
    actions = {"skip_netlist": (skip_netlist, 3), "skip_def": (skip_def, 3), "thin_def": (thin_def, 3),
               "move_spare": (move_spare, 2), "drop_spare": (drop_spare, 2), "use_spare": (use_spare, 2),
               "open_spare": (open_spare, 2)}
    if len(sys.argv) < 2 or sys.argv[1] not in actions or len(sys.argv) != actions[sys.argv[1]][1] + 2:
        sys.exit(f"usage: python3 faults.py {'|'.join(actions)} SOURCE TARGET [CHAINS|STEP]")
    action, count = actions[sys.argv[1]]
    arguments = sys.argv[2:]
    if action is thin_def:
        arguments[2] = int(arguments[2])
    action(*arguments)
