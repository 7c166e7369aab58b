#!/usr/bin/env python3
"""Copies of the reference RTL with planted differences"""

import argparse
import shutil
import sys
from pathlib import Path

# Largest extra OCCASION_CYCLES that the faults run allows the copies
BOUND = 400


def slower(end_delay, start_late=True, response_wait=2, irq_stages=1):
    """Edits that make a copy slower but leave its results alone

    START takes effect three clk cycles late (start_late), the occasion ends
    end_delay cycles late with the count that it had, every AXI response
    leaves response_wait axi_clk cycles late and irq_done follows irq_stages
    axi_clk cycles late.
    """
    seq = [
        ("  logic        start_request;\n",
         "  logic        start_request;\n  logic        start_taken;\n  logic [2:0]  start_stages;\n"
         "  logic [10:0] end_delay;\n  logic [5:0]  count_held;\n"),
        ("  assign start_request = take && request_write && word == ADDRESS_COMMAND\n",
         "  assign start_taken   = take && request_write && word == ADDRESS_COMMAND\n"),
        ("      if (occasion_end) begin\n        busy            <= 1'b0;\n        done            <= 1'b1;\n"
         "        candidate_count <= occasion_count;\n",
         "      if (end_delay == 11'd1) begin\n        busy            <= 1'b0;\n        done            <= 1'b1;\n"
         "        candidate_count <= count_held;\n"),
        ("  assign freeze         = busy;\n",
         "  assign freeze         = busy;\n\n"
         "  always_ff @(posedge clk or negedge rst_n) begin\n"
         "    if (!rst_n) begin\n"
         "      start_stages <= '0;\n"
         "      end_delay    <= '0;\n"
         "      count_held   <= '0;\n"
         "    end else begin\n"
         "      start_stages <= {start_stages[1:0], start_taken && start_stages == 3'd0};\n"
         "      if (occasion_end) begin\n"
         f"        end_delay  <= 11'd{end_delay};\n"
         "        count_held <= occasion_count;\n"
         "      end else if (end_delay != 11'd0) begin\n"
         "        end_delay <= end_delay - 11'd1;\n"
         "      end\n"
         "    end\n"
         "  end\n\n"
         f"  assign start_request = {'start_stages[2]' if start_late else 'start_taken'};\n"),
    ]
    axil = []
    if response_wait > 0:
        axil += [
            ("  logic   response_here;\n",
             "  logic   response_here;\n  logic   response_seen;\n  logic   [1:0] response_wait;\n"
             "  logic   held_error;\n  logic   [31:0] held_data;\n"),
            ("      request_strobe  <= '0;\n    end else begin\n",
             "      request_strobe  <= '0;\n      response_seen   <= 1'b0;\n      response_wait   <= '0;\n"
             "      held_error      <= 1'b0;\n      held_data       <= '0;\n    end else begin\n"),
            ("            state        <= RESPOND;\n          end else if (response_here) begin\n"
             "            s_axi_bvalid <= request_write;\n"
             "            s_axi_bresp  <= response_error ? RESP_SLVERR : RESP_OKAY;\n"
             "            s_axi_rvalid <= ~request_write;\n"
             "            s_axi_rresp  <= response_error ? RESP_SLVERR : RESP_OKAY;\n"
             "            s_axi_rdata  <= response_data;\n"
             "            state        <= RESPOND;\n          end\n",
             "            state        <= RESPOND;\n            response_seen <= 1'b0;\n"
             "          end else if (response_seen && response_wait == 2'd0) begin\n"
             "            s_axi_bvalid <= request_write;\n"
             "            s_axi_bresp  <= held_error ? RESP_SLVERR : RESP_OKAY;\n"
             "            s_axi_rvalid <= ~request_write;\n"
             "            s_axi_rresp  <= held_error ? RESP_SLVERR : RESP_OKAY;\n"
             "            s_axi_rdata  <= held_data;\n"
             "            state        <= RESPOND;\n            response_seen <= 1'b0;\n"
             "          end else if (response_seen) begin\n"
             "            response_wait <= response_wait - 2'd1;\n"
             "          end else if (response_here) begin\n"
             "            response_seen <= 1'b1;\n"
             f"            response_wait <= 2'd{response_wait - 1};\n"
             "            held_error    <= response_error;\n"
             "            held_data     <= response_data;\n"
             "          end\n"),
        ]
    if irq_stages > 0:
        axil += [
            ("  logic   response_taken;\n",
             f"  logic   response_taken;\n  logic   [{irq_stages - 1}:0] irq_stages;\n"),
            ("      irq_done <= 1'b0;\n    end else begin\n      irq_done <= irq_level;\n",
             "      irq_done   <= 1'b0;\n      irq_stages <= '0;\n    end else begin\n"
             + ("      irq_stages <= irq_level;\n" if irq_stages == 1 else
                f"      irq_stages <= {{irq_stages[{irq_stages - 2}:0], irq_level}};\n")
             + f"      irq_done   <= irq_stages[{irq_stages - 1}];\n"),
        ]
    return [("ncm_seq.sv", seq)] + ([("ncm_axil.sv", axil)] if axil else [])


# Each copy is a list of exact text changes in files of the low-power
# revision's RTL. A copy marked "pass" must pass every seed: the unchanged
# one, and copies whose timing alone differs within the bound. Every other
# copy must fail on every seed.
FAULTS = {
    "none": {
        "change": "the reference RTL unchanged",
        "expect": "pass",
        "files": [],
    },
    "slower_within_bound": {
        "change": f"START 3 clk late, occasion end {BOUND} clk late, AXI responses 2 and irq_done 1 axi_clk late",
        "expect": "pass",
        "files": slower(BOUND),
    },
    "slower_irq": {
        "change": "occasion end 1 clk late, irq_done 4 axi_clk late, AXI responses on time",
        "expect": "pass",
        "files": slower(1, start_late=False, response_wait=0, irq_stages=4),
    },
    "occasion_end_late": {
        "change": "an occasion ends one clk cycle late",
        "expect": "pass",
        "files": [("ncm_seq.sv", [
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
        ])],
    },
    "cycles_over_bound": {
        "change": f"as slower_within_bound, with the occasion end {BOUND + 1} clk late",
        "files": slower(BOUND + 1),
    },
    "cycles_short": {
        "change": "OCCASION_CYCLES leaves out the last busy cycle",
        "files": [("ncm_seq.sv", [
            ("      if (busy) begin\n        occasion_cycles <= occasion_cycles + 20'd1;\n",
             "      if (busy && !occasion_end) begin\n        occasion_cycles <= occasion_cycles + 20'd1;\n"),
        ])],
    },
    "power_bit": {
        "change": "CAND_POWER reads RSRQ bit 0 inverted where RSRP is odd",
        "files": [("ncm_seq.sv", [
            ("      default: table_value = {8'd0, table_read_data[23:0]};\n",
             "      default: table_value = {8'd0, table_read_data[23:17], table_read_data[16] ^ table_read_data[0],\n"
             "                              table_read_data[15:0]};\n"),
        ])],
    },
    "timing_sign": {
        "change": "CAND_ID reads the sign of the timing as 0",
        "files": [("ncm_seq.sv", [
            ("      2'd0:    table_value = {10'd0, table_read_data[16:11], 2'd0,",
             "      2'd0:    table_value = {10'd0, 1'b0, table_read_data[15:11], 2'd0,"),
        ])],
    },
    "count_full_table": {
        "change": "CAND_COUNT reads 31 when the table holds 32 entries",
        "files": [("ncm_seq.sv", [
            ("ADDRESS_COUNT:     register_value = {26'd0, candidate_count};",
             "ADDRESS_COUNT:     register_value = {26'd0, candidate_count == 6'd32 ? 6'd31 : candidate_count};"),
        ])],
    },
    "table_read_in_busy": {
        "change": "a table read while BUSY gets OKAY",
        "files": [("ncm_seq.sv", [
            ("          response_error <= !table_hit || busy;\n",
             "          response_error <= !table_hit;\n"),
        ])],
    },
    "table_write_okay": {
        "change": "a write to the table gets OKAY",
        "files": [("ncm_seq.sv", [
            ("          response_error <= !register_hit;\n",
             "          response_error <= !register_hit && !table_hit;\n"),
        ])],
    },
    "errors_in_busy": {
        "change": "RE_ERRORS does not count while BUSY",
        "files": [("ncm_capture.sv", [
            ("      error_seen <= position_error;\n",
             "      error_seen <= position_error & ~freeze;\n"),
        ])],
    },
    "errors_at_start": {
        "change": "RE_ERRORS does not count an error that starts a subframe",
        "files": [("ncm_capture.sv", [
            ("      error_seen <= position_error;\n",
             "      error_seen <= position_error & ~(new_subframe & started);\n"),
        ])],
    },
    "threshold_in_busy": {
        "change": "a THRESHOLD write while BUSY is taken",
        "files": [("ncm_seq.sv", [
            ("      if (write_allowed && word == ADDRESS_THRESHOLD) begin\n",
             "      if (take && request_write && word == ADDRESS_THRESHOLD) begin\n"),
        ])],
    },
    "threshold_late_in_busy": {
        "change": "a THRESHOLD write is taken while BUSY once OCCASION_CYCLES passes 30,000",
        "files": [("ncm_seq.sv", [
            ("      if (write_allowed && word == ADDRESS_THRESHOLD) begin\n",
             "      if ((write_allowed || (take && request_write && busy && occasion_cycles > 20'd30000))\n"
             "          && word == ADDRESS_THRESHOLD) begin\n"),
        ])],
    },
    "done_before_busy_ends": {
        "change": "DONE rises 300 clk cycles before BUSY falls, and OCCASION_CYCLES counts them",
        "files": [("ncm_seq.sv", [
            ("  logic        occasion_end;\n",
             "  logic        occasion_end;\n  logic [8:0]  busy_hold;\n"),
            ("      if (occasion_end) begin\n        busy            <= 1'b0;\n        done            <= 1'b1;\n",
             "      if (busy_hold == 9'd1) begin\n        busy <= 1'b0;\n      end\n"
             "      if (occasion_end) begin\n        done            <= 1'b1;\n"),
            ("  assign freeze         = busy;\n",
             "  assign freeze         = busy;\n\n"
             "  always_ff @(posedge clk or negedge rst_n) begin\n"
             "    if (!rst_n) begin\n"
             "      busy_hold <= '0;\n"
             "    end else if (occasion_end) begin\n"
             "      busy_hold <= 9'd300;\n"
             "    end else if (busy_hold != 9'd0) begin\n"
             "      busy_hold <= busy_hold - 9'd1;\n"
             "    end\n"
             "  end\n"),
        ])],
    },
    "irq_after_axi_reset": {
        "change": "irq_done stays low after an AXI reset until DONE or IRQ_ENABLE changes",
        "files": [("ncm_axil.sv", [
            ("  logic   response_here;\n",
             "  logic   response_here;\n  logic   irq_before;\n"),
            ("      irq_done <= 1'b0;\n    end else begin\n      irq_done <= irq_level;\n",
             "      irq_done   <= 1'b0;\n      irq_before <= 1'b1;\n    end else begin\n"
             "      irq_before <= irq_level;\n      if (irq_level != irq_before) begin\n"
             "        irq_done <= irq_level;\n      end\n"),
        ])],
    },
    "toggle_in_core_reset": {
        "change": "the AXI side keeps its request toggle through a core reset",
        "files": [("ncm_axil.sv", [
            ("      // hold the toggle at 0 while the core is in reset\n"
             "      if (!core_reset_n) begin\n        request_toggle <= 1'b0;\n      end\n", ""),
        ])],
    },
}


def plant(name, reference, output):
    fault = FAULTS[name]
    folder = output / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for path in sorted(reference.glob("*.sv")):
        shutil.copy(path, folder / path.name)
    for file, edits in fault["files"]:
        target = folder / file
        text = target.read_text()
        for old, new in edits:
            if text.count(old) != 1:
                sys.exit(f"faults: {name}: the text to change occurs {text.count(old)} times in {file}")
            text = text.replace(old, new)
        target.write_text(text)
    return folder


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=Path, help="reference RTL folder")
    parser.add_argument("output", type=Path, help="folder that gets one copy a fault")
    parser.add_argument("names", nargs="*", help="faults to plant, all when none is named")
    parser.add_argument("--list", action="store_true", help="print each copy's name, change and expected verdict")
    parser.add_argument("--bound", action="store_true", help="print the OCCASION_CYCLES bound of the faults run")
    parser.add_argument("--slower", type=int, metavar="CYCLES",
                        help="plant one slower copy, named slower_CYCLES, whose occasions end CYCLES clk late")
    args = parser.parse_args()

    if args.bound:
        print(BOUND)
        return
    if args.slower is not None:
        if not 1 <= args.slower < 2048:
            sys.exit("faults: --slower takes 1 to 2047 cycles")
        name = f"slower_{args.slower}"
        FAULTS[name] = {"change": f"occasion end {args.slower} clk late, other timing as slower_within_bound",
                        "expect": "pass", "files": slower(args.slower)}
        args.names = [name]
    names = args.names or list(FAULTS)
    unknown = [name for name in names if name not in FAULTS]
    if unknown:
        sys.exit(f"faults: no fault named {' '.join(unknown)}")
    if args.list:
        for name in names:
            print(f"{name}\t{FAULTS[name]['change']}\t{FAULTS[name].get('expect', 'fail')}")
        return
    if not (args.reference / "ncm.sv").is_file():
        sys.exit(f"faults: {args.reference} holds no ncm.sv")
    for name in names:
        folder = plant(name, args.reference, args.output)
        print(f"faults: {name}: {FAULTS[name]['change']}, in {folder}")


if __name__ == "__main__":
    main()
