#!/usr/bin/env python3
# Splice a change's gates into a synthesized netlist

import argparse
import re
import sys

from eco_map import bus_bit, read_gates


def main():
    parser = argparse.ArgumentParser(description="put a gate netlist in front of a register's D pins")
    parser.add_argument("netlist", help="flat synthesized netlist")
    parser.add_argument("change", help="gate netlist of the change")
    parser.add_argument("register")
    parser.add_argument("output")
    parser.add_argument("--input", default="code")
    parser.add_argument("--output-port", default="clamped")
    parser.add_argument("--prefix", default="eco_clamp")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()
    gates, assigns = read_gates(args.change)
    print("netlist: %d gates of %s in front of %s" % (len(gates), args.change, args.register), flush=True)

    # Find the register's flip-flops and their D nets
    flop = re.compile(r"(\n\s*\w+ \\%s\[(\d+)\]\$\S*\s+\((?:[^;]*?))\.D\(([^)]*)\)" % re.escape(args.register))
    data_nets = {}
    for match in flop.finditer(text):
        data_nets[int(match.group(2))] = match.group(3).strip()
    if not data_nets:
        sys.exit("netlist: no flip-flop of %s" % args.register)
    print("netlist: %d flip-flops of %s" % (len(data_nets), args.register))

    def net_name(net):
        bit = bus_bit(net, args.input)
        if bit is not None:
            return data_nets[bit]
        bit = bus_bit(net, args.output_port)
        if bit is not None:
            if net in assigns:
                return net_name(assigns[net])
            return "%s_out_%d" % (args.prefix, bit)
        return "%s_n%s" % (args.prefix, net.strip("_\\"))

    # Move each D pin onto the change's output
    def reconnect(match):
        bit = int(match.group(2))
        return "%s.D(%s)" % (match.group(1), net_name("%s[%d]" % (args.output_port, bit)))
    text, count = flop.subn(reconnect, text)

    # Declare the new nets and add the gates before the end of the module
    wires = set()
    lines = []
    for name, master, pins in gates:
        connections = []
        for pin, net in pins:
            name_in_design = net_name(net)
            if name_in_design.startswith(args.prefix):
                wires.add(name_in_design)
            connections.append("    .%s(%s)" % (pin, name_in_design))
        lines.append("  %s %s_%s (\n%s\n  );\n" % (master, args.prefix, name.strip("_\\"), ",\n".join(connections)))
    declarations = "".join("  wire %s;\n" % wire for wire in sorted(wires))
    header = text.index(");\n", text.index("module ")) + 3
    end = text.rindex("endmodule")
    text = text[:header] + declarations + text[header:end] + "".join(lines) + text[end:]

    with open(args.output, "w") as stream:
        stream.write(text)
    print("netlist: wrote %s, %d D pins reconnected, %d gates and %d nets added" %
          (args.output, count, len(gates), len(wires)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
