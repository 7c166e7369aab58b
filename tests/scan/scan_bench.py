#!/usr/bin/env python3
# Scan chain trace and shift bench writer
import argparse
import re
import sys
from pathlib import Path

CHAINS = 16
PATTERN_TAIL = 64
SPARE_PREFIX = "spare_"


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_directions(models):
    # Take each cell's output pins from its model
    outputs = {}
    module = None
    for line in Path(models).read_text().splitlines():
        words = line.replace(",", " ").replace(";", " ").split()
        if not words:
            continue
        if words[0] == "module":
            module = words[1].split("(")[0]
            outputs[module] = set()
        elif words[0] == "output" and module:
            outputs[module].update(word for word in words[1:] if not word.startswith("["))
    return outputs


def read_netlist(path):
    # Split the netlist into ports and cell instances with their pin nets
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    cells = []
    for statement in re.split(r";(?=\s)", text):
        body = statement.strip()
        if not body:
            continue
        first = body.split(None, 1)[0]
        if first in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)", body)
            name = net_name(match.group(5))
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
            continue
        if first in ("module", "wire", "endmodule", "assign"):
            if first == "assign":
                sys.exit(f"scan: assignments are not expected in the netlist: {body[:80]}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", body, re.S)
        if not match:
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", match.group(3)):
            # An open pin is kept, so that a scan flip-flop with an open scan input still counts as one
            pins[pin] = net_name(net) if net else None
        cells.append((match.group(1), net_name(match.group(2)), pins))
    return ports, cells


class Netlist:
    def __init__(self, path, outputs):
        self.ports, self.cells = read_netlist(path)
        self.driver = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port, None)
        unknown = set()
        for master, name, pins in self.cells:
            if master not in outputs:
                unknown.add(master)
                continue
            for pin, net in pins.items():
                if pin in outputs[master] and net is not None:
                    self.driver[net] = (master, name, pin)
        self.masters = {name: master for master, name, _ in self.cells}
        self.pins = {name: pins for _, name, pins in self.cells}
        self.unknown = unknown

    def source(self, net):
        # Walk back over buffers, inverters and delay cells to the first other driver
        inverted = False
        for _ in range(256):
            if net is None:
                return None, None, inverted
            if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                return "constant", net, inverted
            if net not in self.driver:
                return None, None, inverted
            master, name, pin = self.driver[net]
            if master == "port":
                return "port", name, inverted
            if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                net = self.pins[name]["A"]
            elif master.startswith("sg13g2_inv_"):
                net = self.pins[name]["A"]
                inverted = not inverted
            else:
                return name, pin, inverted
        return None, None, inverted


def is_scan_flop(pins):
    return "SCD" in pins and "SCE" in pins


def is_spare(name):
    # Spare flip-flops lie on no chain until a metal change uses them
    return name.startswith(SPARE_PREFIX)


def is_latch(pins):
    return "GATE_N" in pins or ("GATE" in pins and "CLK" not in pins)


def trace(netlist):
    # Follow each scan output back to its scan input
    errors = []
    flops = [name for _, name, pins in netlist.cells if is_scan_flop(pins) and not is_spare(name)]
    chains = []
    seen = {}
    for chain in range(CHAINS):
        port = f"scan_out[{chain}]"
        members = []
        inverted = False
        name, pin, flip = netlist.source(port)
        reached = None
        while True:
            inverted ^= flip
            if name is None:
                errors.append(f"chain {chain}: the path from {port} ends at an undriven or unknown net, behind "
                              f"{members[-1] if members else port}")
                break
            if name == "port":
                reached = pin
                break
            if name == "constant":
                errors.append(f"chain {chain}: the chain is tied to {pin} behind {members[-1] if members else port}")
                break
            pins = netlist.pins[name]
            if is_scan_flop(pins) and pin in ("Q", "Q_N"):
                inverted ^= pin == "Q_N"
                data_pin = "SCD"
            elif is_latch(pins) and pin == "Q":
                data_pin = "D"
            else:
                errors.append(f"chain {chain}: {name} ({netlist.masters[name]}, pin {pin}) drives the chain, "
                              f"which is no scan cell output")
                break
            if name in seen:
                errors.append(f"chain {chain}: {name} is met again, already in chain {seen[name]}")
                break
            seen[name] = chain
            members.append(name)
            if data_pin not in pins:
                errors.append(f"chain {chain}: the {data_pin} pin of {name} is not connected")
                break
            name, pin, flip = netlist.source(pins[data_pin])
        if reached is not None and reached != f"scan_in[{chain}]":
            errors.append(f"chain {chain}: the chain starts at port {reached}, not at scan_in[{chain}]")
        members.reverse()
        length = sum(1 for member in members if is_scan_flop(netlist.pins[member]))
        chains.append({"members": members, "length": length, "inverted": inverted})
    missing = [name for name in flops if name not in seen]
    if missing:
        errors.append(f"{len(missing)} scan flip-flops lie on no chain, such as {missing[0]}")
    return chains, errors


def check_enables(netlist):
    # Every scan flip-flop shifts under scan_en
    errors = []
    for _, name, pins in netlist.cells:
        if not is_scan_flop(pins) or is_spare(name):
            continue
        source, pin, inverted = netlist.source(pins["SCE"])
        if source != "port" or pin != "scan_en" or inverted:
            errors.append(f"{name}: SCE does not follow scan_en")
    return errors


def write_bench(path, chains, netlist_path):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inversions = ", ".join(str(int(chain["inverted"])) for chain in chains)
    longest = max(chain["length"] for chain in chains)
    bench = f"""// Scan shift bench
module ncm_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Chains of {netlist_path}
  localparam int CHAINS = {CHAINS};
  localparam int LONGEST = {longest};
  localparam int CYCLES = LONGEST + {PATTERN_TAIL};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inversions}}};
  localparam real HALF_PERIOD = 25.0;

  logic        shift_clock;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        pattern [CHAINS][CYCLES];
  int          errors [CHAINS];
  int          first_error [CHAINS];
  int          checked;

  ncm dut (
    .clk          (shift_clock),
    .axi_clk      (shift_clock),
    .rst_n        (1'b1),
    .axi_rst_n    (1'b1),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .re_valid     (1'b0),
    .re_ready     (),
    .re_i         (16'd0),
    .re_q         (16'd0),
    .re_subframe  (4'd0),
    .re_subcarrier(4'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr (12'd0),
    .s_axi_wvalid (1'b0),
    .s_axi_wready (),
    .s_axi_wdata  (32'd0),
    .s_axi_wstrb  (4'd0),
    .s_axi_bvalid (),
    .s_axi_bready (1'b0),
    .s_axi_bresp  (),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr (12'd0),
    .s_axi_rvalid (),
    .s_axi_rready (1'b0),
    .s_axi_rdata  (),
    .s_axi_rresp  (),
    .irq_done     ()
  );

  // Shift clock on both clock pins
  initial begin
    shift_clock = 1'b0;
    forever begin
      #(HALF_PERIOD) shift_clock = ~shift_clock;
    end
  end

  // Build the patterns
  // Each chain gets alternating bits, then a marker whose place moves with
  // the chain index, then a sequence of its own from a 16-bit LFSR, so that
  // a chain one flip-flop short or long, or fed from another, shows.
  task automatic build_patterns();
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ 16'(chain * 16'h01F3);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < 16) begin
          pattern[chain][cycle] = cycle[0];
        end else if (cycle < 48) begin
          pattern[chain][cycle] = cycle == 16 + 2 * chain;
        end else begin
          pattern[chain][cycle] = lfsr[0];
          lfsr = lfsr[0] ? (lfsr >> 1) ^ 16'hB400 : lfsr >> 1;
        end
      end
    end
  endtask

  // Drive the next bit of every chain
  task automatic drive(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = cycle < CYCLES ? pattern[chain][cycle] : 1'b0;
    end
  endtask

  // Compare every scan output once its chain is full
  // After m rising edges the last flip-flop holds the bit driven m - LENGTH
  // cycles before; a mismatch or an unknown bit counts as an error.
  task automatic compare(int cycle);
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle >= LENGTH[chain] && cycle - LENGTH[chain] < CYCLES) begin
        expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
        checked++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] == 0) begin
            first_error[chain] = cycle;
            $display("scan: chain %0d: cycle %0d gave %b for bit %0d, expected %b", chain, cycle,
                     scan_out[chain], cycle - LENGTH[chain], expected);
          end
          errors[chain]++;
        end
      end
    end
  endtask

  int failed;

  initial begin
    build_patterns();
    failed = 0;
    checked = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
    end
    $display("scan: shifting %0d cycles through %0d chains of up to %0d flip-flops", CYCLES + LONGEST - 1, CHAINS,
             LONGEST);
    drive(0);
    for (int cycle = 1; cycle < CYCLES + LONGEST; cycle++) begin
      @(negedge shift_clock);
      compare(cycle);
      drive(cycle);
      if (cycle % 256 == 0) begin
        $display("scan: cycle %0d, %0d bits compared", cycle, checked);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("scan: chain %2d  %4d flip-flops%s  ok", chain, LENGTH[chain], INVERTED[chain] ? ", inverted" : "");
      end else begin
        $display("scan: chain %2d  %4d flip-flops  %0d errors from cycle %0d", chain, LENGTH[chain], errors[chain],
                 first_error[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("scan: PASSED, %0d bits compared on %0d chains", checked, CHAINS);
      $finish;
    end
    $fatal(1, "scan: FAILED, %0d of %0d chains", failed, CHAINS);
  end

endmodule
"""
    Path(path).write_text(bench)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write a shift bench")
    parser.add_argument("netlist", help="netlist with stitched scan chains")
    parser.add_argument("models", help="cell models, for the output pins of each cell")
    parser.add_argument("out_dir", help="folder for the bench and the chain list")
    args = parser.parse_args()

    print(f"scan: reading {args.netlist}")
    netlist = Netlist(args.netlist, read_directions(args.models))
    macros = ", ".join(sorted(netlist.unknown)) or "none"
    spares = sum(1 for _, name, pins in netlist.cells if is_scan_flop(pins) and is_spare(name))
    print(f"scan: {len(netlist.cells)} cells, without a model: {macros}")
    print(f"scan: {spares} spare flip-flops left off the chains by name")

    chains, errors = trace(netlist)
    errors += check_enables(netlist)
    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    with open(out_dir / "chains.txt", "w") as listing:
        for index, chain in enumerate(chains):
            listing.write(f"chain {index} {chain['length']} {int(chain['inverted'])}\n")
            for member in chain["members"]:
                listing.write(f"  {member}\n")
    for index, chain in enumerate(chains):
        members = chain["members"]
        latches = len(members) - chain["length"]
        extra = f" and {latches} lockup latch" if latches else ""
        if members:
            print(f"scan: chain {index:2d}  {chain['length']:4d} flip-flops{extra}, from {members[0]} to {members[-1]}")
    if errors:
        for error in errors[:20]:
            print(f"scan: {error}")
        print(f"scan: FAILED, {len(errors)} faults in the chains' connections")
        return 1

    write_bench(out_dir / "ncm_scan_tb.sv", chains, args.netlist)
    total = sum(chain["length"] for chain in chains)
    print(f"scan: {total} flip-flops in {CHAINS} chains, bench in {out_dir / 'ncm_scan_tb.sv'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
