#!/usr/bin/env python3
# Map a change's gates onto spare cells

import argparse
import bisect
import json
import re
import sys

from eco_def import Def, read_lef_cells, unescape, unrouted_net
from eco_spares import by_distance, centre, find_registers, free_spares, register_centre, tie_nets

INSTANCE = re.compile(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^)]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


def read_gates(path):
    """Gates and assigns of a flat gate netlist."""
    with open(path) as stream:
        text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
    body = text.split(";", 1)[1]
    gates = []
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        gates.append((name, master, [(pin, net.strip()) for pin, net in CONNECTION.findall(pins)]))
    assigns = dict(ASSIGN.findall(body))
    return gates, assigns


def bus_bit(net, bus):
    match = re.match(r"^%s\[(\d+)\]$" % re.escape(bus), net)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description="map a gate netlist onto the free spares beside a register")
    parser.add_argument("def_file")
    parser.add_argument("cell_lef")
    parser.add_argument("netlist")
    parser.add_argument("register")
    parser.add_argument("--input", default="code")
    parser.add_argument("--output", default="clamped")
    parser.add_argument("--prefix", default="eco_clamp")
    parser.add_argument("--spares", default="spare_*")
    parser.add_argument("--region", type=float, default=200.0, help="largest distance of a spare in um")
    parser.add_argument("--patched", required=True, help="DEF with the change and its nets unrouted")
    parser.add_argument("--scratch", required=True, help="the same with every other net fixed, for the router")
    parser.add_argument("--record", required=True, help="JSON record of the change")
    parser.add_argument("--avoid", help="file of INSTANCE/PIN lines: spares that the router could not reach")
    parser.add_argument("--diode-file", help="file of the change's nets that get a spare diode, one a line")
    parser.add_argument("--diode", default="sg13g2_antennanp", help="antenna diode cell")
    args = parser.parse_args()

    print("map: reading %s" % args.def_file, flush=True)
    layout = Def(args.def_file)
    cells = read_lef_cells(args.cell_lef)
    registers = find_registers(layout, args.register)
    gates, assigns = read_gates(args.netlist)
    print("map: %d gates and %d assigns in %s, %d flip-flops of %s" %
          (len(gates), len(assigns), args.netlist, len(registers), args.register))
    if not registers or not gates:
        sys.exit("map: nothing to map")

    # Nets of the register's inputs before the change
    data_nets = {}
    for bit, flop in registers.items():
        net = layout.pin_net.get((flop, "D"))
        if net is None:
            sys.exit("map: %s has no net on D" % unescape(flop))
        data_nets[bit] = net

    # Take the nearest free spare of each gate's type
    point = register_centre(layout, cells, registers)
    spares = free_spares(layout, cells, args.spares)
    avoided = set()
    if args.avoid:
        with open(args.avoid) as stream:
            avoided = set(line.strip().rsplit("/", 1)[0] for line in stream if line.strip())
        for name in sorted(avoided):
            print("map: %s left out, a pin of it is shut in" % name)
            spares.pop(name, None)
    ranked = [entry for entry in by_distance(layout, cells, spares, point) if entry[0] <= args.region]
    placement = {}
    # A tie cell must keep one load: left with none, its output is open and
    # the netlist comparison of the frozen check counts it as removed.
    loads = {net: len(layout.nets[net].pins) - 1 for net in tie_nets(layout)}

    def tie_pins(spare):
        pins = {}
        for pin, direction in cells[layout.components[spare][0]]["pins"].items():
            net = layout.pin_net.get((spare, pin))
            if direction == "INPUT" and net in loads:
                pins[net] = pins.get(net, 0) + 1
        return pins

    def usable(entry, master):
        if entry[2] != master or entry[1] in taken:
            return False
        return all(loads[net] - count >= 1 for net, count in tie_pins(entry[1]).items())

    taken = set()
    for name, master, _ in gates:
        choice = next((entry for entry in ranked if usable(entry, master)), None)
        if choice is None:
            sys.exit("map: no free %s within %.0f um of the register" % (master, args.region))
        taken.add(choice[1])
        for net, count in tie_pins(choice[1]).items():
            loads[net] -= count
        placement[name] = choice
        print("map: %-6s %-16s -> %-36s %6.1f um" % (name, master, unescape(choice[1]), choice[0]))

    # Name each net of the change in the layout
    def layout_net(net):
        bit = bus_bit(net, args.input)
        if bit is not None:
            return data_nets[bit]
        bit = bus_bit(net, args.output)
        if bit is not None:
            if net in assigns:
                return layout_net(assigns[net])
            return "%s_out_%d" % (args.prefix, bit)
        if re.match(r"^\d+'", net):
            sys.exit("map: constant %s in the netlist; spares take no constant" % net)
        return "%s_n%s" % (args.prefix, net.strip("_\\"))

    # Pins each net gains and loses
    gained = {}
    lost = {}
    for name, master, pins in gates:
        spare = placement[name][1]
        for pin, net in pins:
            gained.setdefault(layout_net(net), []).append((spare, pin))
            old = layout.pin_net.get((spare, pin))
            if old is not None:
                lost.setdefault(old, []).append((spare, pin))
    for bit, flop in registers.items():
        new = layout_net("%s[%d]" % (args.output, bit))
        if new != data_nets[bit]:
            lost.setdefault(data_nets[bit], []).append((flop, "D"))
            gained.setdefault(new, []).append((flop, "D"))

    def final_pins(net):
        pins = [pin for pin in layout.nets[net].pins if pin not in lost.get(net, [])] if net in layout.nets else []
        return pins + [pin for pin in gained.get(net, []) if pin not in pins]

    # Give the nets that broke an antenna rule the nearest free diode
    diodes = {}
    diode_nets = []
    if args.diode_file:
        with open(args.diode_file) as stream:
            diode_nets = [line.strip() for line in stream if line.strip()]
    for wanted in diode_nets:
        net = next((name for name in sorted(set(gained) | set(lost)) if unescape(name) == wanted), None)
        if net is None:
            sys.exit("map: %s is no net of the change" % wanted)
        points = [centre(layout, cells, instance) for instance, _ in final_pins(net) if instance in layout.components]
        point_net = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        choice = next((entry for entry in by_distance(layout, cells, spares, point_net)
                       if entry[2] == args.diode and entry[1] not in taken), None)
        if choice is None:
            sys.exit("map: no free %s for %s" % (args.diode, unescape(net)))
        taken.add(choice[1])
        diodes[unescape(net)] = unescape(choice[1])
        gained.setdefault(net, []).append((choice[1], "A"))
        print("map: diode  %-16s -> %-36s %6.1f um from its net" % (unescape(net), unescape(choice[1]), choice[0]))

    # Rebuild the touched nets without wiring
    nets = dict(layout.nets)
    order = list(layout.net_order)
    touched = sorted(set(gained) | set(lost))
    for net in touched:
        pins = final_pins(net)
        if net not in layout.nets:
            # New nets go where the layout writer would put them, in name
            # order, so that a database written from the DEF gives it back.
            bisect.insort(order, net)
        if len(pins) < 2:
            sys.exit("map: net %s would be left with %d pin" % (unescape(net), len(pins)))
        use = "SIGNAL"
        if net in layout.nets and "+ USE " in layout.nets[net].text():
            use = layout.nets[net].text().split("+ USE ", 1)[1].split()[0]
        nets[net] = unrouted_net(net, pins, use)
    routed = touched
    for net in routed:
        print("map: net %-40s %d pins%s" % (unescape(net), len(nets[net].pins),
                                            "" if net in layout.nets else ", new"))

    print("map: writing %s" % args.patched, flush=True)
    layout.write(args.patched, nets, order)

    # Hold every other net's wiring for the router
    held = dict(nets)
    for net in order:
        if net not in routed and nets[net].routed:
            lines = [line.replace("+ ROUTED ", "+ FIXED ", 1) for line in nets[net].lines]
            held[net] = type(nets[net])(net, lines)
    print("map: writing %s" % args.scratch, flush=True)
    layout.write(args.scratch, held, order)

    # Pins of each spare in use and of the register, as the change wires them
    connections = {unescape(placement[name][1]): {pin: unescape(layout_net(net)) for pin, net in pins}
                   for name, _, pins in gates}
    connections.update({spare: {"A": net} for net, spare in diodes.items()})
    register_nets = {unescape(flop): unescape(layout_net("%s[%d]" % (args.output, bit)))
                     for bit, flop in registers.items()}

    record = {
        "start": args.def_file,
        "netlist": args.netlist,
        "register": args.register,
        "centre_um": point,
        "registers": {bit: unescape(flop) for bit, flop in registers.items()},
        "data_nets": {bit: unescape(net) for bit, net in data_nets.items()},
        "gates": {name: {"type": master, "spare": unescape(placement[name][1]),
                         "distance_um": round(placement[name][0], 2)} for name, master, _ in gates},
        "nets": [unescape(net) for net in routed],
        "spares_left_out": sorted(avoided),
        "diodes": diodes,
        "connections": connections,
        "register_nets": register_nets,
    }
    with open(args.record, "w") as stream:
        json.dump(record, stream, indent=1)
    print("map: %d gates on spares, %d nets to route" % (len(gates), len(routed)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
