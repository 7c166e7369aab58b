#!/usr/bin/env python3
"""Copies of the final revision's RTL with the SINR clamp in the wrong place"""

import argparse
import pathlib
import shutil
import sys

# Each variant puts the clamp where the table word or the read path carries
# identity and timing in bits 15:8 beside the SINR, as exact text changes of
# ncm_seq.sv. The clamp module itself is the metal revision's.
VARIANTS = {
    "none": [],
    "read_path": [
        ("  // Host requests and responses\n",
         "  // Clamp bits 15:8 of every table read\n"
         "  logic [7:0] read_clamped;\n\n"
         "  ncm_averager_clamp u_read_clamp (\n"
         "    .code   (table_value[15:8]),\n"
         "    .clamped(read_clamped)\n"
         "  );\n\n"
         "  // Host requests and responses\n"),
        ("        response_data   <= table_value;\n",
         "        response_data   <= {table_value[31:16], read_clamped, table_value[7:0]};\n"),
    ],
    "table_word": [
        ("  logic [63:0] table_data;\n",
         "  logic [63:0] table_data;\n"
         "  logic [7:0]  write_clamped;\n\n"
         "  // Clamp bits 15:8 of every table word\n"
         "  ncm_averager_clamp u_write_clamp (\n"
         "    .code   (table_data[15:8]),\n"
         "    .clamped(write_clamped)\n"
         "  );\n"),
        ("    .write_data(table_data),\n",
         "    .write_data({table_data[63:16], write_clamped, table_data[7:0]}),\n"),
    ],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("variant", choices=sorted(VARIANTS))
    parser.add_argument("final_rtl", type=pathlib.Path, help="the final revision's RTL folder")
    parser.add_argument("clamp", type=pathlib.Path, help="the metal revision's ncm_averager_clamp.sv")
    parser.add_argument("out", type=pathlib.Path, help="folder for the copy")
    args = parser.parse_args()

    # copy the final revision and the clamp module
    if args.out.exists():
        shutil.rmtree(args.out)
    shutil.copytree(args.final_rtl, args.out)
    shutil.copy(args.clamp, args.out)

    # apply each change at exactly one place
    target = args.out / "ncm_seq.sv"
    text = target.read_text()
    for old, new in VARIANTS[args.variant]:
        count = text.count(old)
        if count != 1:
            sys.exit(f"misplace: {target} holds {old.strip()!r} {count} times, not once")
        text = text.replace(old, new)
    target.write_text(text)
    print(f"misplace: {args.variant} in {args.out}")


if __name__ == "__main__":
    main()
