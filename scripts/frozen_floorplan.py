#!/usr/bin/env python3
"""Frozen floorplan of the base revision, for the final revision's flow"""

import re
import sys

MACRO = re.compile(r"^\s*-\s+\S+\s+RM_IHPSG13_")
KEPT = ("COMPONENTS", "NETS")


def main(source, target):
    sections = {}
    macros = 0
    with open(source) as lines, open(target, "w") as out:
        section = None
        component = []
        for line in lines:
            words = line.split()
            head = words[0] if words else ""
            if section is None and head in KEPT:
                section = head
                sections[head] = 0
                continue
            if section is not None:
                if head == "END" and len(words) > 1 and words[1] == section:
                    if section == "COMPONENTS":
                        out.write(f"COMPONENTS {macros} ;\n")
                        out.writelines(component)
                        out.write("END COMPONENTS\n")
                    section = None
                    continue
                if section == "COMPONENTS":
                    if head == "-":
                        keep = bool(MACRO.match(line))
                        macros += keep
                    if keep:
                        component.append(line)
                continue
            out.write(line)
    if set(sections) != set(KEPT):
        sys.exit(f"frozen_floorplan: {source} lacks {', '.join(sorted(set(KEPT) - set(sections)))}")
    if macros == 0:
        sys.exit(f"frozen_floorplan: {source} holds no macro")
    print(f"frozen_floorplan: {macros} macros, pins, rows, blockages and supply nets into {target}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: python3 scripts/frozen_floorplan.py BASE_FLOORPLAN.def FROZEN.def")
    sys.exit(main(sys.argv[1], sys.argv[2]))
