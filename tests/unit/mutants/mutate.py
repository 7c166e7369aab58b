#!/usr/bin/env python3
"""Mutated copies of the RTL for the unit benches"""

import argparse
import pathlib
import sys

# Each mutant of the sign-off's draw that the top-level bench misses, as an
# exact text change of one RTL file. The line is where the sign-off places
# it, which for a pin is the instance's first line. The final revision's draw
# numbers 8 and 18 as 7 and 19, with the same places and changes. The
# low-power revision's wrapper holds its data pins ahead of the macro, which
# puts A_REN 8 lines further down.
MUTANTS = {
    8: {
        "file": "ncm_sram_64x64.sv",
        "line": (27, 35),
        "change": "write stuck at 0 in '~write' at A_REN: a write also reads",
        "old": "    .A_REN      (~write),\n",
        "new": "    .A_REN      (~1'b0),\n",
    },
    18: {
        "file": "ncm_clock_gate.sv",
        "line": 9,
        "change": "scan_en inverted at pin SCE of the cell: the gate opens while scan_en is 0",
        "old": "    .SCE (scan_en),\n",
        "new": "    .SCE (~scan_en),\n",
    },
    95: {
        "file": "ncm_lane_threshold.sv",
        "line": 51,
        "change": "start inverted as the condition of 'if (start)' for multiplicand: it loads in every cycle but start",
        "old": "    if (start) begin\n      multiplicand <= energy;\n",
        "new": "    multiplicand <= start ? multiplicand : energy;\n    if (start) begin\n",
    },
    102: {
        "file": "ncm_lane.sv",
        "line": 354,
        "change": "'butterfly_out_valid && butterfly_out_tag[0]' inverted as the condition of pending_k's load",
        "old": ("    if (butterfly_out_valid && butterfly_out_tag[0]) begin\n"
                "      high23_hold <= butterfly_out_points[3:2];\n"
                "      pending_k <= butterfly_out_tag[5:1];\n"
                "    end\n"),
        "new": ("    if (butterfly_out_valid && butterfly_out_tag[0]) begin\n"
                "      high23_hold <= butterfly_out_points[3:2];\n"
                "    end\n"
                "    if (!(butterfly_out_valid && butterfly_out_tag[0])) begin\n"
                "      pending_k <= butterfly_out_tag[5:1];\n"
                "    end\n"),
    },
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("number", type=int, choices=sorted(MUTANTS))
    parser.add_argument("rtl", type=pathlib.Path, help="folder of the RTL to copy")
    parser.add_argument("out", type=pathlib.Path, help="folder for the mutated file")
    parser.add_argument("--module", help="rename the mutated module to this")
    args = parser.parse_args()

    mutant = MUTANTS[args.number]
    source = args.rtl / mutant["file"]
    text = source.read_text()

    # apply the change at exactly one place, at most 3 lines below the stated one
    count = text.count(mutant["old"])
    if count != 1:
        sys.exit(f"mutate: {source} holds the text of mutant {args.number} {count} times, not once")
    line = text[:text.index(mutant["old"])].count("\n") + 1
    stated = mutant["line"] if isinstance(mutant["line"], tuple) else (mutant["line"],)
    if not any(first <= line <= first + 3 for first in stated):
        places = " or ".join(str(first) for first in stated)
        sys.exit(f"mutate: mutant {args.number} found on line {line} of {source}, not at line {places}")
    text = text.replace(mutant["old"], mutant["new"])

    # rename the module for a design that holds both copies
    if args.module:
        module = "module " + source.stem + " ("
        if text.count(module) != 1:
            sys.exit(f"mutate: {source} does not declare {source.stem} once")
        text = text.replace(module, "module " + args.module + " (")

    args.out.mkdir(parents=True, exist_ok=True)
    target = args.out / mutant["file"]
    target.write_text(text)
    print(f"{target}: mutant {args.number} at line {line}, {mutant['change']}")


if __name__ == "__main__":
    main()
