# DEF and LEF access for metal changes

import re

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
PIN = re.compile(r"\( (\S+) (\S+) \)")


def unescape(name):
    """Name as the netlist and the timer give it."""
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


class Net:
    def __init__(self, name, lines):
        self.name = name
        self.lines = lines
        header = []
        for line in lines:
            stripped = line.strip()
            if stripped.startswith("+") or stripped.startswith("NEW"):
                break
            header.append(line)
        text = " ".join(header)
        self.pins = PIN.findall(text.split(" + ", 1)[0])
        self.routed = any(re.match(r"\s*\+ (ROUTED|FIXED|COVER)", line) for line in lines)

    def text(self):
        return "".join(self.lines)


class Def:
    """A DEF held as its lines, with the components and nets parsed."""

    def __init__(self, path):
        with open(path) as stream:
            self.lines = stream.readlines()
        self.path = path
        self.components = {}
        self.nets = {}
        self.net_order = []
        section = None
        net_lines = None
        for index, line in enumerate(self.lines):
            if line.startswith("COMPONENTS "):
                section = "components"
                self.components_start = index
            elif line.startswith("END COMPONENTS"):
                section = None
                self.components_end = index
            elif line.startswith("NETS "):
                section = "nets"
                self.nets_start = index
            elif line.startswith("END NETS"):
                section = None
                self.nets_end = index
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    self.components[name] = (master, int(x), int(y), orient)
            elif section == "nets":
                if net_lines is None and line.lstrip().startswith("- "):
                    net_lines = []
                if net_lines is not None:
                    net_lines.append(line)
                    if line.rstrip().endswith(";"):
                        name = net_lines[0].split()[1]
                        self.nets[name] = Net(name, net_lines)
                        self.net_order.append(name)
                        net_lines = None
        self.pin_net = {}
        for net in self.nets.values():
            for instance, pin in net.pins:
                self.pin_net[(instance, pin)] = net.name

    def write(self, path, nets, order):
        """Writes the DEF with the given nets, in the given order, in place of its own."""
        with open(path, "w") as stream:
            stream.writelines(self.lines[:self.nets_start])
            stream.write("NETS %d ;\n" % len(order))
            for name in order:
                stream.write(nets[name].text())
            stream.writelines(self.lines[self.nets_end:])


def unrouted_net(name, pins, use="SIGNAL"):
    """Net statement with its pins and no wiring."""
    lines = ["    - %s" % name]
    for instance, pin in pins:
        lines.append(" ( %s %s )" % (instance, pin))
    lines.append(" + USE %s ;\n" % use)
    return Net(name, ["".join(lines)])


def read_lef_cells(path):
    """Size and pin directions of each cell in a LEF file."""
    cells = {}
    macro = None
    pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {"size": (0.0, 0.0), "pins": {}}
            elif macro and words[0] == "SIZE":
                cells[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                cells[macro]["pins"][pin] = "INPUT"
            elif macro and pin and words[0] == "DIRECTION":
                cells[macro]["pins"][pin] = words[1]
            elif macro and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                cells[macro]["pins"][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return cells
