#!/usr/bin/env python3
"""Planted mutants of the low-power revision's gates and enables"""

import argparse
import pathlib
import sys

# Each mutant changes one gate's enable, its scan or reset opening, or a
# data hold in one RTL file, as an exact text change; the bench named
# beside it must fail with it.
MUTANTS = {
    "din64": {
        "bench": "sram_power_tb",
        "file": "ncm_sram_64x64.sv",
        "change": "the 64x64 macro's data pins follow write_data in every cycle",
        "old": "  assign macro_din = write_data & {64{write}};\n",
        "new": "  assign macro_din = write_data;\n",
    },
    "din32": {
        "bench": "sram_power_tb",
        "file": "ncm_sram_256x32.sv",
        "change": "the 256x32 macro's data pins follow write_data in every cycle",
        "old": "  assign macro_din = write_data & {32{write}};\n",
        "new": "  assign macro_din = write_data;\n",
    },
    "read_done64": {
        "bench": "sram_power_tb",
        "file": "ncm_sram_64x64.sv",
        "change": "the 64x64 read data load after writes too",
        "old": "      read_done <= enable & ~write;\n",
        "new": "      read_done <= enable;\n",
    },
    "read_open32": {
        "bench": "sram_power_tb",
        "file": "ncm_sram_256x32.sv",
        "change": "the 256x32 read-data gate always open",
        "old": "    .enable   (read_done | ~rst_n),\n",
        "new": "    .enable   (1'b1),\n",
    },
    "read_reset64": {
        "bench": "sram_power_tb",
        "file": "ncm_sram_64x64.sv",
        "change": "the 64x64 read-data gate not opened by reset",
        "old": "    .enable   (read_done | ~rst_n),\n",
        "new": "    .enable   (read_done),\n",
    },
    "read_scan32": {
        "bench": "sram_power_tb",
        "file": "ncm_sram_256x32.sv",
        "change": "the 256x32 read-data gate not opened by scan_en",
        "old": "    .enable   (read_done | ~rst_n),\n    .scan_en  (scan_en),\n",
        "new": "    .enable   (read_done | ~rst_n),\n    .scan_en  (1'b0),\n",
    },
    "last_pass": {
        "bench": "lane_power_tb",
        "file": "ncm_lane.sv",
        "change": "the last-pass flag always set, so the squarers follow every pass",
        "old": "      last_pass <= back_next == BACK_PASS && pass_next == 2'd3;\n",
        "new": "      last_pass <= 1'b1;\n",
    },
    "squarer_hold": {
        "bench": "lane_power_tb",
        "file": "ncm_peak_search.sv",
        "change": "the squarers' in-phase inputs not held outside the last pass",
        "old": "      x_i[r] = signed'(in_points[r][12:0] & {13{last_pass}});\n",
        "new": "      x_i[r] = signed'(in_points[r][12:0]);\n",
    },
    "stage_open": {
        "bench": "lane_power_tb",
        "file": "ncm_peak_search.sv",
        "change": "the peak search's stage gate always open",
        "old": "  assign stage_enable = in_valid | (|valid_pipe[2:0]) | ~rst_n;\n",
        "new": "  assign stage_enable = 1'b1;\n",
    },
    "stage_late": {
        "bench": "lane_power_tb",
        "file": "ncm_peak_search.sv",
        "change": "the peak search's stage gate closed for a point's last stage",
        "old": "  assign stage_enable = in_valid | (|valid_pipe[2:0]) | ~rst_n;\n",
        "new": "  assign stage_enable = in_valid | (|valid_pipe[1:0]) | ~rst_n;\n",
    },
    "stage_reset": {
        "bench": "lane_power_tb",
        "file": "ncm_peak_search.sv",
        "change": "the peak search's stage gate not opened by reset",
        "old": "  assign stage_enable = in_valid | (|valid_pipe[2:0]) | ~rst_n;\n",
        "new": "  assign stage_enable = in_valid | (|valid_pipe[2:0]);\n",
    },
    "response_reset": {
        "bench": "seq_power_tb",
        "file": "ncm_seq.sv",
        "change": "the response gate not opened by reset",
        "old": "    .enable   (take | table_stage[2] | ~rst_n),\n",
        "new": "    .enable   (take | table_stage[2]),\n",
    },
    "write_reads": {
        "bench": "seq_power_tb",
        "file": "ncm_seq.sv",
        "change": "the register write gate opened by reads too",
        "old": "    .enable   ((take & request_write) | ~rst_n),\n",
        "new": "    .enable   (take | ~rst_n),\n",
    },
    "rssi_open": {
        "bench": "seq_power_tb",
        "file": "ncm_seq.sv",
        "change": "the RSSI register's gate always open",
        "old": "    .enable   (start_request | (busy & rssi_valid) | ~rst_n),\n",
        "new": "    .enable   (1'b1),\n",
    },
    "taken_open": {
        "bench": "seq_power_tb",
        "file": "ncm_seq_control.sv",
        "change": "the results-taken gate always open",
        "old": "    .enable   (occasion_start | pick_any | ~rst_n),\n",
        "new": "    .enable   (1'b1),\n",
    },
    "round_open": {
        "bench": "seq_power_tb",
        "file": "ncm_seq_control.sv",
        "change": "the round gate open in every cycle of an occasion's rounds",
        "old": "  assign round_load = (state == IDLE && occasion_start) || round_begin;\n",
        "new": "  assign round_load = (state == IDLE && occasion_start) || state == ROUNDS_RUN;\n",
    },
    "entry_scan": {
        "bench": "seq_power_tb",
        "file": "ncm_seq_control.sv",
        "change": "the entry gate not opened by scan_en",
        "old": "    .enable   (entry_load | ~rst_n),\n    .scan_en  (scan_en),\n",
        "new": "    .enable   (entry_load | ~rst_n),\n    .scan_en  (1'b0),\n",
    },
    "insert_open": {
        "bench": "seq_power_tb",
        "file": "ncm_cand_list.sv",
        "change": "the candidate list's insert gate always open",
        "old": "    .enable   (insert | ~rst_n),\n",
        "new": "    .enable   (1'b1),\n",
    },
    "list_open": {
        "bench": "seq_power_tb",
        "file": "ncm_cand_list.sv",
        "change": "the candidate list's entry gate always open",
        "old": "    .enable   (clear | shift_stage | pop | ~rst_n),\n",
        "new": "    .enable   (1'b1),\n",
    },
    "candidate_open": {
        "bench": "est_power_tb",
        "file": "ncm_nrs_est.sv",
        "change": "the estimator's candidate gate always open",
        "old": "    .enable   (measure_start | ~rst_n),\n",
        "new": "    .enable   (1'b1),\n",
    },
    "gold_reset": {
        "bench": "est_power_tb",
        "file": "ncm_nrs_est.sv",
        "change": "the Gold bits' gate not opened by reset",
        "old": "    .enable   (gold_valid1 | ~rst_n),\n",
        "new": "    .enable   (gold_valid1),\n",
    },
    "factor_open": {
        "bench": "est_power_tb",
        "file": "ncm_averager.sv",
        "change": "the averager's factor gate always open",
        "old": "    .enable   (capture | ~rst_n),\n",
        "new": "    .enable   (1'b1),\n",
    },
    "total_scan": {
        "bench": "est_power_tb",
        "file": "ncm_averager.sv",
        "change": "the averager's total gate not opened by scan_en",
        "old": "    .enable   (sum_tag.valid | ~rst_n),\n    .scan_en  (scan_en),\n",
        "new": "    .enable   (sum_tag.valid | ~rst_n),\n    .scan_en  (1'b0),\n",
    },
    "rssi_code_open": {
        "bench": "est_power_tb",
        "file": "ncm_averager.sv",
        "change": "the averager's RSSI gate always open",
        "old": "    .enable   (rssi_load | ~rst_n),\n",
        "new": "    .enable   (1'b1),\n",
    },
    "result_open": {
        "bench": "est_power_tb",
        "file": "ncm_averager.sv",
        "change": "the averager's result gate always open",
        "old": "    .enable   (result_load | ~rst_n),\n",
        "new": "    .enable   (1'b1),\n",
    },
    "position_open": {
        "bench": "capture_power_tb",
        "file": "ncm_capture.sv",
        "change": "the capture's position gate always open",
        "old": "    .enable   (start_ok | step_ok | ~rst_n),\n",
        "new": "    .enable   (1'b1),\n",
    },
    "errors_reset": {
        "bench": "capture_power_tb",
        "file": "ncm_capture.sv",
        "change": "the error counter's gate not opened by reset",
        "old": "    .enable   (error_clear | error_count | ~rst_n),\n",
        "new": "    .enable   (error_clear | error_count),\n",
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
    text = source.read_text()

    # apply the change at exactly one place
    count = text.count(mutant["old"])
    if count != 1:
        sys.exit(f"mutants: {source} holds the text of mutant {args.name} {count} times, not once")
    line = text[:text.index(mutant["old"])].count("\n") + 1
    text = text.replace(mutant["old"], mutant["new"])

    args.out.mkdir(parents=True, exist_ok=True)
    target = args.out / mutant["file"]
    target.write_text(text)
    print(f"{target}: mutant {args.name} at line {line}, {mutant['change']}")


if __name__ == "__main__":
    main()
