#!/usr/bin/env python3
"""Planted mutants of the speed grade's loop, peak search and gates"""

import argparse
import pathlib
import sys

# Each mutant is a list of exact text changes in one RTL file, and every
# change must apply at exactly one place; the bench named beside it must fail
# with it.
MUTANTS = {
    "butterfly_stage": {
        "bench": "loop_tb",
        "file": "ncm_butterfly.sv",
        "change": "one more register stage at the butterfly's outputs, points, valid and tag alike",
        "edits": [
            ("  logic [4:0]      valid_pipe;\n  logic [4:0][5:0] tag_pipe;\n",
             "  logic [5:0]      valid_pipe;\n  logic [5:0][5:0] tag_pipe;\n"),
            ("      valid_pipe <= {valid_pipe[3:0], in_valid};\n      out_valid <= valid_pipe[4];\n",
             "      valid_pipe <= {valid_pipe[4:0], in_valid};\n      out_valid <= valid_pipe[5];\n"),
            ("    tag_pipe <= {tag_pipe[3:0], in_tag};\n    out_tag <= tag_pipe[4];\n",
             "    tag_pipe <= {tag_pipe[4:0], in_tag};\n    out_tag <= tag_pipe[5];\n"),
            ("  always_comb begin\n    for (int r = 0; r < 4; r++) begin\n      out_points[r] = {out_q[r], out_i[r]};\n",
             "  always_ff @(posedge clk) begin\n    for (int r = 0; r < 4; r++) begin\n      out_points[r] <= {out_q[r], out_i[r]};\n"),
            ("  assign next_valid = valid_pipe[4];\n  assign next_tag = tag_pipe[4];\n",
             "  assign next_valid = valid_pipe[5];\n  assign next_tag = tag_pipe[5];\n"),
        ],
    },
    "held_write_lost": {
        "bench": "loop_tb",
        "file": "ncm_lane.sv",
        "change": "pass 3 never writes digits 2 and 3 from the held words",
        "edits": [
            ("      write_a_held <= pair_write && pass == 2'd2;\n",
             "      write_a_held <= 1'b0;\n"),
        ],
    },
    "peak_high_lost": {
        "bench": "loop_tb",
        "file": "ncm_lane.sv",
        "change": "pass 4 gives only the low butterflies to the peak search",
        "edits": [
            ("  assign peak_valid = butterfly_out_valid && pass == 2'd3;\n",
             "  assign peak_valid = butterfly_out_valid && pass == 2'd3 && !butterfly_out_tag[0];\n"),
        ],
    },
    "compare_registered": {
        "bench": "peak_tb",
        "file": "ncm_peak_search.sv",
        "change": "the compare result registered, so the running peak updates a cycle late",
        "edits": [
            ("  logic       better;\n",
             "  logic       better;\n  logic       better_late;\n  logic [25:0] magnitude_late;\n"
             "  logic [7:0] bin_late;\n"),
            ("  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      peak <= 26'd0;\n",
             "  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      better_late <= 1'b0;\n"
             "    end else begin\n      better_late <= valid_pipe[3] && better;\n    end\n  end\n\n"
             "  always_ff @(posedge clk) begin\n    magnitude_late <= best_magnitude;\n"
             "    bin_late <= candidate_bin;\n  end\n\n"
             "  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      peak <= 26'd0;\n"),
            ("    end else if (valid_pipe[3] && better) begin\n      peak <= best_magnitude;\n"
             "      peak_bin <= candidate_bin;\n",
             "    end else if (better_late) begin\n      peak <= magnitude_late;\n      peak_bin <= bin_late;\n"),
        ],
    },
    "tie_high_bin": {
        "bench": "peak_tb",
        "file": "ncm_peak_search.sv",
        "change": "a higher bin wins a tie with the running peak",
        "edits": [
            ("greater({2'b0, best_magnitude, ~candidate_bin}, {2'b0, peak, ~peak_bin})",
             "greater({2'b0, best_magnitude, candidate_bin}, {2'b0, peak, peak_bin})"),
        ],
    },
    "clear_late": {
        "bench": "peak_tb",
        "file": "ncm_peak_search.sv",
        "change": "a candidate in the compare stage wins over clear",
        "edits": [
            ("    end else if (clear) begin\n      peak <= 26'd0;\n      peak_bin <= 8'hFF;\n"
             "    end else if (valid_pipe[3] && better) begin\n      peak <= best_magnitude;\n"
             "      peak_bin <= candidate_bin;\n    end\n",
             "    end else if (valid_pipe[3] && better) begin\n      peak <= best_magnitude;\n"
             "      peak_bin <= candidate_bin;\n    end else if (clear) begin\n      peak <= 26'd0;\n"
             "      peak_bin <= 8'hFF;\n    end\n"),
        ],
    },
    "request_reset": {
        "bench": "gate_tb",
        "file": "ncm_seq.sv",
        "change": "the request gate not opened by reset",
        "edits": [
            ("    .enable   (request_seen | ~rst_n),\n", "    .enable   (request_seen),\n"),
        ],
    },
    "request_scan": {
        "bench": "gate_tb",
        "file": "ncm_seq.sv",
        "change": "the request gate not opened by scan_en",
        "edits": [
            ("    .enable   (request_seen | ~rst_n),\n    .scan_en  (scan_en),\n",
             "    .enable   (request_seen | ~rst_n),\n    .scan_en  (1'b0),\n"),
        ],
    },
    "request_open": {
        "bench": "gate_tb",
        "file": "ncm_seq.sv",
        "change": "the request gate always open",
        "edits": [
            ("    .enable   (request_seen | ~rst_n),\n", "    .enable   (1'b1),\n"),
        ],
    },
    "energy_reset": {
        "bench": "gate_tb",
        "file": "ncm_averager.sv",
        "change": "the energy gate not opened by reset",
        "edits": [
            ("    .enable   (energy_valid | ~rst_n),\n", "    .enable   (energy_valid),\n"),
        ],
    },
    "energy_scan": {
        "bench": "gate_tb",
        "file": "ncm_averager.sv",
        "change": "the energy gate not opened by scan_en",
        "edits": [
            ("    .enable   (energy_valid | ~rst_n),\n    .scan_en  (scan_en),\n",
             "    .enable   (energy_valid | ~rst_n),\n    .scan_en  (1'b0),\n"),
        ],
    },
    "energy_open": {
        "bench": "gate_tb",
        "file": "ncm_averager.sv",
        "change": "the energy gate always open",
        "edits": [
            ("    .enable   (energy_valid | ~rst_n),\n", "    .enable   (1'b1),\n"),
        ],
    },
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name", nargs="?", help="mutant to plant")
    parser.add_argument("rtl", nargs="?", type=pathlib.Path, help="folder of the RTL to copy")
    parser.add_argument("out", nargs="?", type=pathlib.Path, help="folder for the mutated file")
    parser.add_argument("--bench", help="list the mutants of this bench")
    args = parser.parse_args()

    if args.bench:
        print(" ".join(name for name, mutant in MUTANTS.items() if mutant["bench"] == args.bench))
        return
    if not (args.name and args.rtl and args.out):
        parser.error("give a mutant, the RTL folder and an output folder, or --bench")
    if args.name not in MUTANTS:
        sys.exit(f"mutants: no mutant {args.name}")

    mutant = MUTANTS[args.name]
    source = args.rtl / mutant["file"]
    original = source.read_text()
    text = original

    # apply each change at exactly one place
    lines = []
    for old, new in mutant["edits"]:
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutants: {source} holds a text of mutant {args.name} {count} times, not once")
        if original.count(old) == 1:
            lines.append(original[:original.index(old)].count("\n") + 1)
        text = text.replace(old, new)

    args.out.mkdir(parents=True, exist_ok=True)
    target = args.out / mutant["file"]
    target.write_text(text)
    where = " and ".join(str(line) for line in lines)
    print(f"{target}: mutant {args.name} at line{'s' if len(lines) > 1 else ''} {where}, {mutant['change']}")


if __name__ == "__main__":
    main()
