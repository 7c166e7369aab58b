"""Readers shared by the flow scripts"""

import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SETTINGS = ROOT / "flow" / "config.mk"

WIDE = "RM_IHPSG13_1P_64x64_c2_bm_bist"
BUFFER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
MACRO_SIZES = {WIDE: (784.48, 64.36), BUFFER: (416.64, 118.78)}
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def settings(path=SETTINGS):
    """The plain assignments of a make file, as strings."""
    found = {}
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)$", line)
        if not match or line.lstrip().startswith("#"):
            continue
        name, how, value = match.groups()
        if how == "+=" and name in found:
            found[name] += " " + value.strip()
        elif how != "?=" or name not in found:
            found[name] = value.strip()
    return found


def environment(name):
    value = os.environ.get(name, "")
    if not value:
        sys.exit(f"ncm_flow: {name} is not set")
    return Path(value)


def platform_dir():
    return environment("FLOW_HOME") / "platforms" / "ihp-sg13g2"


def sram_dir():
    return environment("PDK_ROOT") / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"


def liberty_areas(paths):
    """Cell name to area, from Liberty files."""
    areas = {}
    for path in paths:
        cell = None
        for line in Path(path).read_text(errors="replace").splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w!]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def slow_areas():
    return liberty_areas([
        platform_dir() / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib",
    ])


def netlist_cells(path):
    """Master name to instance count, from a flat gate netlist."""
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    for line in Path(path).read_text(errors="replace").splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in keywords:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


class Def:
    """The parts of a placed DEF that the checks read."""

    def __init__(self, path):
        text = Path(path).read_text(errors="replace")
        self.units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(v) / self.units for v in die.groups())
        self.rows = []
        for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)", text, re.M):
            self.rows.append((match.group(1), int(match.group(2)) / self.units, int(match.group(3)) / self.units,
                              int(match.group(4)), int(match.group(5))))
        self.components = []
        section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
        for entry in (section.group(1) if section else "").split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
            status, x, y, orient = (place.group(1), int(place.group(2)) / self.units, int(place.group(3)) / self.units,
                                    place.group(4)) if place else ("UNPLACED", None, None, None)
            self.components.append({"name": name.replace("\\", ""), "master": master, "status": status,
                                    "x": x, "y": y, "orient": orient})
        self.pins = []
        section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
        for entry in (section.group(1) if section else "").split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, _, rest = match.groups()
            use = re.search(r"\+\s+USE\s+(\w+)", rest)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
            self.pins.append({"name": name.replace("\\", ""), "use": use.group(1) if use else "SIGNAL",
                              "x": int(place.group(2)) / self.units if place else None,
                              "y": int(place.group(3)) / self.units if place else None,
                              "layer": layer.group(1) if layer else None})
        self.blockages = []
        section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
        for entry in (section.group(1) if section else "").split(";"):
            if "PLACEMENT" not in entry:
                continue
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if not rect:
                continue
            density = re.search(r"\+\s+PARTIAL\s+([0-9.]+)", entry)
            self.blockages.append({"box": tuple(int(v) / self.units for v in rect.groups()),
                                   "density": float(density.group(1)) if density else None,
                                   "soft": "+ SOFT" in entry})
        self.nets = {}
        section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
        for entry in (section.group(1) if section else "").split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if match:
                self.nets[match.group(1).replace("\\", "")] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))

    def core(self):
        """The box that the rows cover."""
        if not self.rows:
            return self.die
        lx = min(row[1] for row in self.rows)
        ly = min(row[2] for row in self.rows)
        ux = max(row[1] + row[3] * SITE_WIDTH for row in self.rows)
        uy = max(row[2] + row[4] * ROW_HEIGHT for row in self.rows)
        return lx, ly, ux, uy
