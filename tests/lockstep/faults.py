#!/usr/bin/env python3
"""Copies of the reference RTL with planted differences"""

import argparse
import shutil
import sys
from pathlib import Path

# Each fault is a list of exact text changes in one file of the metal
# revision's RTL. "none" changes nothing and must pass. A fault marked
# "every" must fail on every seed, since each seed's stimulus aims at it.
FAULTS = {
    "none": {
        "change": "the reference RTL unchanged",
        "file": "ncm.sv",
        "edits": [],
    },
    "status_on_error": {
        "change": "STATUS reads COMPLETE as 0 while ERROR is set",
        "file": "ncm_seq.sv",
        "edits": [
            ("ADDRESS_STATUS:    register_value = {21'd0, complete, 5'd0, error, done, busy};",
             "ADDRESS_STATUS:    register_value = {21'd0, error ? 3'd0 : complete, 5'd0, error, done, busy};"),
        ],
    },
    "count_full_table": {
        "change": "CAND_COUNT reads 31 when the table holds 32 entries",
        "file": "ncm_seq.sv",
        "edits": [
            ("ADDRESS_COUNT:     register_value = {26'd0, candidate_count};",
             "ADDRESS_COUNT:     register_value = {26'd0, candidate_count == 6'd32 ? 6'd31 : candidate_count};"),
        ],
    },
    "occasion_end_late": {
        "change": "an occasion ends one clk cycle late",
        "file": "ncm_seq.sv",
        "edits": [
            ("  logic        occasion_end;\n",
             "  logic        occasion_end;\n  logic        occasion_end_late;\n"),
            ("      if (occasion_end) begin\n",
             "      if (occasion_end_late) begin\n"),
            ("  assign freeze         = busy;\n",
             "  assign freeze         = busy;\n\n"
             "  always_ff @(posedge clk or negedge rst_n) begin\n"
             "    if (!rst_n) begin\n"
             "      occasion_end_late <= 1'b0;\n"
             "    end else begin\n"
             "      occasion_end_late <= occasion_end;\n"
             "    end\n"
             "  end\n"),
        ],
    },
    "irq_rise_late": {
        "change": "irq_done rises one axi_clk cycle late and falls on time",
        "file": "ncm_axil.sv",
        "edits": [
            ("  logic   response_here;\n",
             "  logic   response_here;\n  logic   irq_seen;\n"),
            ("      irq_done <= 1'b0;\n    end else begin\n      irq_done <= irq_level;\n",
             "      irq_done <= 1'b0;\n      irq_seen <= 1'b0;\n    end else begin\n"
             "      irq_seen <= irq_level;\n      irq_done <= irq_level & irq_seen;\n"),
        ],
    },
    "cycles_in_axi_reset": {
        "change": "OCCASION_CYCLES stops counting while the AXI side is in reset",
        "file": "ncm_seq.sv",
        "edits": [
            ("      if (busy) begin\n        occasion_cycles <= occasion_cycles + 20'd1;\n",
             "      if (busy && axi_reset_n) begin\n        occasion_cycles <= occasion_cycles + 20'd1;\n"),
        ],
    },
    "toggle_in_core_reset": {
        "change": "the AXI side keeps its request toggle through a core reset",
        "seeds": "every",
        "file": "ncm_axil.sv",
        "edits": [
            ("      // hold the toggle at 0 while the core is in reset\n"
             "      if (!core_reset_n) begin\n        request_toggle <= 1'b0;\n      end\n", ""),
        ],
    },
    "clamp_high": {
        "change": "SINR clamp's upper bound one above +40",
        "file": "ncm_averager_clamp.sv",
        "edits": [("8'sd40;", "8'sd41;")],
    },
    "clamp_low": {
        "change": "SINR clamp's lower bound one below -23",
        "file": "ncm_averager_clamp.sv",
        "edits": [("-8'sd23;", "-8'sd24;")],
    },
}


def plant(name, reference, output):
    fault = FAULTS[name]
    folder = output / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for path in sorted(reference.glob("*.sv")):
        shutil.copy(path, folder / path.name)
    target = folder / fault["file"]
    text = target.read_text()
    for old, new in fault["edits"]:
        if text.count(old) != 1:
            sys.exit(f"faults: {name}: the text to change occurs {text.count(old)} times in {fault['file']}")
        text = text.replace(old, new)
    target.write_text(text)
    return folder


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=Path, help="reference RTL folder")
    parser.add_argument("output", type=Path, help="folder that gets one copy a fault")
    parser.add_argument("names", nargs="*", help="faults to plant, all when none is named")
    parser.add_argument("--list", action="store_true", help="print each fault's name and change")
    args = parser.parse_args()

    names = args.names or list(FAULTS)
    unknown = [name for name in names if name not in FAULTS]
    if unknown:
        sys.exit(f"faults: no fault named {' '.join(unknown)}")
    if args.list:
        for name in names:
            print(f"{name}\t{FAULTS[name]['change']}\t{FAULTS[name].get('seeds', 'one')}")
        return
    if not (args.reference / "ncm.sv").is_file():
        sys.exit(f"faults: {args.reference} holds no ncm.sv")
    for name in names:
        folder = plant(name, args.reference, args.output)
        print(f"faults: {name}: {FAULTS[name]['change']}, in {folder}")


if __name__ == "__main__":
    main()
