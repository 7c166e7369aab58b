#!/usr/bin/env python3
# Placement power of the low-power changes

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_breakdown import (Attribution, BreakdownError, Design, clock_pin_power, fail, need,  # noqa: E402
                             print_table, read_activity, read_cells, read_power_table, unit_of)

METAL = "ncm_sinr_m1"
LOW_POWER = "ncm_sinr_lp"
REVISIONS = (METAL, LOW_POWER)
CLOCKS = ("clk", "axi_clk")

WRAPPER = r"(g_lane\[\d+\]\.u_lane\.u_pair_[ab][01]|u_capture\.g_buffer\[\d+\]\.u_sram|u_seq\.u_table)"

# The sixteen gates of the register groups outside the lanes
GROUP_GATES = [
    "u_est.u_averager.u_capture_gate",
    "u_est.u_averager.u_total_gate",
    "u_est.u_averager.u_rssi_gate",
    "u_est.u_averager.u_result_gate",
    "u_seq.u_control.u_list.u_insert_gate",
    "u_seq.u_control.u_list.u_list_gate",
    "u_capture.u_position_gate",
    "u_capture.u_errors_gate",
    "u_est.u_candidate_gate",
    "u_est.u_gold_gate",
    "u_seq.u_response_gate",
    "u_seq.u_write_gate",
    "u_seq.u_rssi_gate",
    "u_seq.u_control.u_taken_gate",
    "u_seq.u_control.u_round_gate",
    "u_seq.u_control.u_entry_gate",
]

# Patterns of instance names, and the revisions in which each must match
# A register's name ends in the type that synthesis gave it; tie cells of
# its scan pins carry the name with a number after it.
REGISTER = r"(\$_\w+_)?$"
PATTERNS = {
    "read_data": (rf"^{WRAPPER}\.read_data\[\d+\]{REGISTER}", REVISIONS),
    "read_done": (rf"^{WRAPPER}\.read_done{REGISTER}", (LOW_POWER,)),
    "read_gate": (rf"^{WRAPPER}\.u_read_gate\.", (LOW_POWER,)),
    "peak_search": (r"^g_lane\[\d+\]\.u_lane\.u_peak_search\.", REVISIONS),
    "stage_gate": (r"^g_lane\[\d+\]\.u_lane\.u_peak_search\.u_stage_gate\.", (LOW_POWER,)),
    "last_pass": (rf"^g_lane\[\d+\]\.u_lane\.last_pass{REGISTER}", (LOW_POWER,)),
    "macro": (r"^" + WRAPPER + r"\.u_macro$", REVISIONS),
}
for gate in GROUP_GATES:
    PATTERNS[gate] = ("^" + re.escape(gate) + r"\.", (LOW_POWER,))

DATA_PIN = "A_DIN"

CHANGES = [
    ("data", "A_DIN held at zero outside writes: wrappers' A_DIN logic and macros' data pins"),
    ("read", "Wrappers' read-data registers, their read flags and gates"),
    ("peak", "Peak search: stages, stage gate, held squarer inputs, last-pass flags"),
    ("groups", "Register groups outside the lanes and their 16 clock gates"),
    ("tree", "Clock tree: the old clock gates and any buffers reached from the clock ports"),
    ("rest", "Everything else"),
]

# Estimates of run L01 from the RTL simulation, in mW saved
RTL_ESTIMATES = {"data": 16.5, "read": 3.2, "peak": 6.9, "groups": 8.6}
RTL_NEW_CELLS = -0.3


def say(message):
    print(f"power_estimate: {message}", flush=True)


def base_name(name):
    return re.sub(r"\$_\w+_$", "", name)


# Estimate folder

# Activity of the registers' pins, and the count of all settings as
# read_activity parses them
def register_activity(path, registers):
    count = 0

    def wanted(pin):
        nonlocal count
        count += 1
        return pin.rsplit(".", 1)[0] in registers

    activity = read_activity(path, wanted)
    return activity, count


def read_record(folder):
    record = {}
    path = need(folder / "run.txt", "run record")
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0]:
            fail(f"{path}:{number}: unparsed line {line!r}")
        record[fields[0]] = fields[1]
    for key in ("database", "activity", "activity_bytes", "clock_slew_ns", "settings", "applied", "later"):
        if key not in record:
            fail(f"{path}: no {key}")
    return record


def read_ports(path):
    ports = {}
    with need(path, "port table").open() as table:
        header = table.readline().rstrip("\n").split("\t")
        expected = ["port", "pin_capacitance_f", "wire_capacitance_f", "density", "duty", "switching_w"]
        if header != expected:
            fail(f"{path}: header {header} is not {expected}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[1:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed row {line.strip()!r}")
            if min(values) < 0:
                fail(f"{path}:{number}: negative figure in {line.strip()!r}")
            ports[fields[0]] = values[-1]
    if not ports:
        fail(f"{path}: no rows")
    return ports


def read_connections(path):
    instances = {}
    ports = {}
    with need(path, "connection table").open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "pin", "net"]:
            fail(f"{path}: header {header} is not ['instance', 'pin', 'net']")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not all(fields):
                fail(f"{path}:{number}: unparsed row {line.strip()!r}")
            name, pin, net = fields
            if name.startswith("port:"):
                direction = name[5:].lower()
                if direction not in ("input", "output", "inout"):
                    fail(f"{path}:{number}: unparsed row {line.strip()!r}")
                ports[net] = direction
                continue
            entry = instances.get(name)
            if entry is None:
                entry = instances[name] = [None, defaultdict(list)]
            entry[1][pin.split("[")[0]].append(net)
    if not instances:
        fail(f"{path}: no rows")
    return ports, instances


class Revision:
    def __init__(self, name, folder, power_dir, cells):
        self.name = name
        self.folder = Path(folder)
        self.power_dir = Path(power_dir)

        # Sign-off's figures, from its power table while the run that wrote
        # it has not yet ended with its report
        report_path = self.power_dir / "report.json"
        keys = ("internal_power_mw", "switching_power_mw", "leakage_power_mw")
        if report_path.is_file():
            report = json.loads(report_path.read_text())
            self.signoff = report.get("figures", {})
            for key in ("power_mw",) + keys:
                if not isinstance(self.signoff.get(key), (int, float)):
                    fail(f"{report_path} has no figure {key}")
            if report.get("name") not in (None, name):
                fail(f"{report_path} is the run of {report.get('name')}, not of {name}")
        else:
            table = read_power_table(self.power_dir / "power" / "instances.tsv")
            self.signoff = {key: sum(row[index] for row in table.values()) * 1e3
                            for index, key in enumerate(keys, start=1)}
            self.signoff["power_mw"] = sum(self.signoff.values())
            say(f"{name}: no sign-off report yet, its power table gives {self.signoff['power_mw']:.2f} mW")

        # The activity must be the file that the estimate applied
        self.record = read_record(self.folder)
        self.rows = read_power_table(self.folder / "instances.tsv")
        registers = {instance for instance, row in self.rows.items()
                     if row[0] in cells and cells[row[0]].register}
        activity_path = self.power_dir / "activity" / "activity.tcl"
        say(f"{name}: reading {activity_path}")
        self.activity, settings = register_activity(activity_path, registers)
        if int(self.record["settings"]) != settings \
                or int(self.record["activity_bytes"]) != activity_path.stat().st_size:
            fail(f"{self.folder} was estimated with {self.record['activity']} ({self.record['settings']} settings), "
                 f"not with {activity_path} ({settings} settings)")
        say(f"{name}: {settings} settings, {self.record['applied']} pins of the placement set from them, "
            f"{self.record['later']} on cells that came after placement")

        self.held = read_power_table(self.folder / "macros_held.tsv")
        self.ports_power = read_ports(self.folder / "ports.tsv")
        ports, connections = read_connections(self.folder / "pins.tsv")
        instances = {}
        for instance, (_, pins) in connections.items():
            if instance not in self.rows:
                fail(f"instance {instance} of {self.folder}/pins.tsv has no row in instances.tsv")
            instances[instance] = (self.rows[instance][0], dict(pins))
        for instance, row in self.rows.items():
            if row[0] not in cells:
                fail(f"cell {row[0]} of {instance} is in no Liberty")
        self.design = Design(ports, instances, cells)
        self.cells = cells
        say(f"{name}: {len(self.rows)} instances from {self.record['database']}")

    def matching(self, key):
        pattern, required = PATTERNS[key]
        found = [name for name in self.rows if re.search(pattern, name)]
        if not found and self.name in required:
            fail(f"pattern {pattern} ({key}) matches nothing in {self.name}")
        return found

    def cell(self, name):
        return self.cells[self.rows[name][0]]

    # Registers that a clock gate's output reaches through buffers and inverters
    def gated_registers(self, gate):
        design = self.design
        registers = set()
        pending = list(design.outputs(gate))
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in design.loads.get(net, []):
                if load == "port":
                    continue
                cell = self.cell(load)
                if cell.register and pin == cell.clock_pin:
                    registers.add(load)
                elif cell.is_repeater():
                    pending.extend(design.outputs(load))
        return registers

    # Cells whose every load is a macro data pin or another such cell
    def data_logic(self):
        design = self.design
        macros = set(self.matching("macro"))
        nets = {net for macro in macros for net in design.instances[macro][1].get(DATA_PIN, [])}
        if not nets:
            fail(f"no net reaches a macro data pin {DATA_PIN} in {self.name}")
        logic = set()
        changed = True
        while changed:
            changed = False
            candidates = set()
            for net in nets:
                driver = design.drivers.get(net)
                if driver and driver[0] != "port" and driver[0] not in logic:
                    candidates.add(driver[0])
            for name in candidates:
                cell = self.cell(name)
                if cell.register or cell.clock_gate or cell.memory or name in macros:
                    continue
                loads = [load for net in design.outputs(name) for load in design.loads.get(net, [])]
                if all(load != "port" and ((load in macros and pin == DATA_PIN) or load in logic)
                       for load, pin in loads):
                    logic.add(name)
                    nets.update(design.inputs(name))
                    changed = True
        return macros, logic


def attribute(revision, group_names):
    rows = revision.rows
    cells = revision.cells
    group_of = {}

    # Wrappers' read-data registers, flags and gates
    for key in ("read_data", "read_done", "read_gate"):
        for name in revision.matching(key):
            cell = revision.cell(name)
            if key != "read_gate" and not cell.register:
                fail(f"{name} ({cell.name}) is not a register")
            group_of[name] = "read"

    # Register groups: the low-power revision's gates name them, and the
    # metal revision's registers of the same names form them there
    for gate in GROUP_GATES:
        for name in revision.matching(gate):
            group_of[name] = "groups"
    for name in rows:
        if base_name(name) in group_names and name not in group_of:
            group_of[name] = "groups"

    # Macro data pins and the logic that only they read
    macros, logic = revision.data_logic()
    for name in logic:
        if name in group_of:
            fail(f"{name} drives macro data pins and is already in group {group_of[name]}")
        group_of[name] = "data"
    data_pins = {}
    for macro in macros:
        full = rows[macro]
        if macro not in revision.held:
            fail(f"macro {macro} has no row in macros_held.tsv")
        held = revision.held[macro]
        difference = full[1] - held[1]
        if difference < -1e-9 or abs(full[2] - held[2]) > 1e-9 or abs(full[3] - held[3]) > 1e-12:
            fail(f"macro {macro}: held data pins change more than its data pins' internal power")
        data_pins[macro] = max(difference, 0.0)

    # Peak search, by name and through the nets
    tree = revision.design.clock_tree(list(CLOCKS))
    for key in ("peak_search", "stage_gate", "last_pass"):
        for name in revision.matching(key):
            if name not in group_of:
                group_of[name] = "peak"
    named_unit = {name: unit for name in revision.design.instances if (unit := unit_of(name))}
    attribution = Attribution(revision.design, named_unit, tree)
    unclear = [0, 0.0]
    for name in revision.design.instances:
        if name in group_of or name in named_unit or name in tree:
            continue
        unit, _ = attribution.unit(name)
        if unit and unit.endswith("peak search"):
            group_of[name] = "peak"
        elif unit is None:
            reached = attribution.reach(name, True) | attribution.reach(name, False)
            if any(other.endswith("peak search") for other in reached):
                unclear[0] += 1
                unclear[1] += sum(rows[name][1:])

    # Clock tree, then the rest
    for name in tree:
        group_of.setdefault(name, "tree")
    for name in rows:
        group_of.setdefault(name, "rest")

    # Sums by change
    power = {key: [0, 0.0, 0.0, 0.0] for key, _ in CHANGES}
    for name, (_, internal, switching, leakage) in rows.items():
        entry = power[group_of[name]]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
    for macro, value in data_pins.items():
        power["data"][1] += value
        power[group_of[macro]][1] -= value
    for port, value in revision.ports_power.items():
        power["tree" if port in CLOCKS else "rest"][2] += value

    # Charge each clock pin to its own cell's change
    # The switching power of a clock net goes to its loads by their pin
    # capacitance, so that a register keeps its clock charge whether a port,
    # the old lane gate or a new gate drives it. The placement gives clock
    # nets no wire, so the pins are the whole load.
    design = revision.design
    moved = 0.0
    for driver in sorted(tree) + list(CLOCKS):
        if driver in CLOCKS:
            nets = [driver]
            source = "tree"
            switching = revision.ports_power.get(driver)
            if switching is None:
                fail(f"the clock port {driver} has no row in ports.tsv")
        else:
            nets = design.outputs(driver)
            source = group_of[driver]
            switching = rows[driver][2]
        loads = [(load, pin) for net in nets for load, pin in design.loads.get(net, []) if load != "port"]
        capacitance = [cells[rows[load][0]].capacitance.get(pin, 0.0) for load, pin in loads]
        if not loads or sum(capacitance) <= 0:
            continue
        for (load, pin), share in zip(loads, capacitance):
            value = switching * share / sum(capacitance)
            power[source][2] -= value
            power[group_of[load]][2] += value
            if group_of[load] != source:
                moved += value
    # Register clock pins as the sign-off's timer reads them
    # The flow's power engine takes a clock pin's table without a condition
    # only for the states that no conditional table covers, as Liberty means
    # it. The sign-off's timer adds that table on top (run P01). What it adds,
    # priced from the same activity at the same slew, is kept apart.
    slew = float(revision.record["clock_slew_ns"])
    added = {key: 0.0 for key, _ in CHANGES}
    unpriced = 0
    for name, row in rows.items():
        cell = cells[row[0]]
        if not cell.register:
            continue
        if f"{name}.{cell.clock_pin}" not in revision.activity:
            unpriced += 1
            continue
        added[group_of[name]] += clock_pin_power(name, cell, revision.activity, slew, "added") \
            - clock_pin_power(name, cell, revision.activity, slew, "fallback")
    say(f"{revision.name}: the sign-off's reading of the clock-pin tables adds {sum(added.values()) * 1e3:.3f} mW "
        f"on the registers at a slew of {slew} ns; {unpriced} registers have no clock-pin activity")

    count = Counter(group_of.values())
    say(f"{revision.name}: {count['read']} read-data cells, {count['groups']} register-group cells, "
        f"{len(logic)} cells of data-pin logic, {count['peak']} peak-search cells, "
        f"{count['tree']} clock-tree cells; {unclear[0]} cells reach peak search and other units alike "
        f"({unclear[1] * 1e3:.3f} mW), left in everything else; {moved * 1e3:.3f} mW of clock charge moved "
        f"from the drivers' changes to the loads'")
    return power, added, data_pins, unclear


def milliwatts(value):
    return f"{value * 1e3:.2f}"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Placement power of the low-power changes, by change")
    parser.add_argument("metal_estimate", help="estimate folder of the metal revision's placement")
    parser.add_argument("metal_power", help="sign-off power folder of the metal revision")
    parser.add_argument("low_power_estimate", help="estimate folder of the low-power revision's placement")
    parser.add_argument("low_power_power", help="sign-off power folder of the low-power revision")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the slow corner, once per file")
    parser.add_argument("--json", help="file for the figures")
    arguments = parser.parse_args(argv)

    for path in (arguments.metal_estimate, arguments.low_power_estimate, arguments.metal_power,
                 arguments.low_power_power):
        if not Path(path).is_dir():
            fail(f"folder {path} is missing")
    cells = read_cells(arguments.liberty)
    low_power = Revision(LOW_POWER, arguments.low_power_estimate, arguments.low_power_power, cells)

    # The register groups as the low-power revision's gates clock them
    group_names = set()
    for gate in GROUP_GATES:
        gates = [name for name in low_power.matching(gate) if low_power.cell(name).clock_gate]
        if len(gates) != 1:
            fail(f"{gate} has {len(gates)} clock gates in {LOW_POWER}, not one")
        registers = low_power.gated_registers(gates[0])
        if not registers:
            fail(f"{gate} clocks no register in {LOW_POWER}")
        group_names.update(base_name(name) for name in registers)
    say(f"{LOW_POWER}: the {len(GROUP_GATES)} group gates clock {len(group_names)} registers")

    results = {}
    results[LOW_POWER] = (low_power, *attribute(low_power, group_names))
    low_power_names = {base_name(name) for name in low_power.rows}
    del low_power.design

    metal = Revision(METAL, arguments.metal_estimate, arguments.metal_power, cells)
    metal_names = {base_name(name) for name in metal.rows}
    missing = sorted(group_names - metal_names)
    if len(missing) == len(group_names):
        fail(f"no register of the groups is in {METAL}")
    say(f"{METAL}: {len(group_names) - len(missing)} of the {len(group_names)} group registers found by name"
        + (f", not {', '.join(missing[:3])}{' and others' if len(missing) > 3 else ''}" if missing else ""))
    results[METAL] = (metal, *attribute(metal, group_names))

    # New named cells: flip-flops and clock gates of the low-power revision alone
    new_cells = [name for name in low_power.rows if base_name(name) not in metal_names
                 and (low_power.cell(name).register or low_power.cell(name).clock_gate)]
    new_power = sum(sum(low_power.rows[name][1:]) for name in new_cells)
    new_registers = len([name for name in new_cells if low_power.cell(name).register])
    say(f"{LOW_POWER}: {new_registers} new flip-flops and {len(new_cells) - new_registers} new clock gates "
        f"draw {new_power * 1e3:.3f} mW")
    del metal_names, low_power_names

    # Tables
    power = {revision: results[revision][1] for revision in REVISIONS}
    added = {revision: results[revision][2] for revision in REVISIONS}
    signoff = {revision: results[revision][0].signoff for revision in REVISIONS}
    value = {revision: {key: sum(power[revision][key][1:]) for key, _ in CHANGES} for revision in REVISIONS}
    read = {revision: {key: value[revision][key] + added[revision][key] for key, _ in CHANGES} for revision in REVISIONS}
    total = {revision: sum(value[revision].values()) for revision in REVISIONS}
    total_read = {revision: sum(read[revision].values()) for revision in REVISIONS}
    rows = []
    for key, label in CHANGES:
        rtl = RTL_ESTIMATES.get(key)
        rows.append((label, power[METAL][key][0], milliwatts(value[METAL][key]), power[LOW_POWER][key][0],
                     milliwatts(value[LOW_POWER][key]), milliwatts(value[LOW_POWER][key] - value[METAL][key]),
                     milliwatts(read[LOW_POWER][key] - read[METAL][key]), f"{-rtl:.1f}" if rtl is not None else ""))
    rows.append(("New flip-flops and clock gates, within the changes above", "", "", len(new_cells),
                 milliwatts(new_power), milliwatts(new_power), "", f"{-RTL_NEW_CELLS:.1f}"))
    rows.append(("Total at placement", "", milliwatts(total[METAL]), "", milliwatts(total[LOW_POWER]),
                 milliwatts(total[LOW_POWER] - total[METAL]), milliwatts(total_read[LOW_POWER] - total_read[METAL]),
                 f"{-(sum(RTL_ESTIMATES.values()) + RTL_NEW_CELLS):.1f}"))
    rows.append(("Sign-off, routed layouts", "", f"{signoff[METAL]['power_mw']:.2f}", "",
                 f"{signoff[LOW_POWER]['power_mw']:.2f}",
                 f"{signoff[LOW_POWER]['power_mw'] - signoff[METAL]['power_mw']:.2f}", "", ""))
    print_table(
        "power by change at placement, slow corner, workload activity (mW); the last three columns are the "
        "change to the low-power revision with the flow's and with the sign-off's reading of the clock pins, "
        "and L01's RTL estimate",
        ["change", "cells", METAL, "cells", LOW_POWER, "change", "read", "RTL"],
        rows,
        [86, 7, 11, 7, 11, 8, 8, 6],
    )
    print_table(
        "totals by kind (mW)",
        ["figure", f"{METAL} placed", f"{METAL} sign-off", f"{LOW_POWER} placed", f"{LOW_POWER} sign-off"],
        [(kind, milliwatts(sum(entry[index] for entry in power[METAL].values())), f"{signoff[METAL][key]:.2f}",
          milliwatts(sum(entry[index] for entry in power[LOW_POWER].values())), f"{signoff[LOW_POWER][key]:.2f}")
         for index, kind, key in ((1, "internal", "internal_power_mw"), (2, "switching", "switching_power_mw"),
                                  (3, "leakage", "leakage_power_mw"))]
        + [("total", milliwatts(total[METAL]), f"{signoff[METAL]['power_mw']:.2f}", milliwatts(total[LOW_POWER]),
            f"{signoff[LOW_POWER]['power_mw']:.2f}"),
           ("total, clock pins read as sign-off", milliwatts(total_read[METAL]), "", milliwatts(total_read[LOW_POWER]),
            "")],
        [34, 18, 18, 18, 18],
    )
    say(f"macro data pins: {milliwatts(sum(results[METAL][3].values()))} mW in {METAL}, "
        f"{milliwatts(sum(results[LOW_POWER][3].values()))} mW in {LOW_POWER}")

    if arguments.json:
        result = {
            "generated_by": "scripts/power_estimate.py",
            "revisions": {
                revision: {
                    "estimate": str(results[revision][0].folder),
                    "database": results[revision][0].record["database"],
                    "activity": results[revision][0].record["activity"],
                    "clock_slew_ns": float(results[revision][0].record["clock_slew_ns"]),
                    "settings": int(results[revision][0].record["settings"]),
                    "applied": int(results[revision][0].record["applied"]),
                    "later": int(results[revision][0].record["later"]),
                    "changes": {key: {"cells": entry[0], "internal_mw": entry[1] * 1e3, "switching_mw": entry[2] * 1e3,
                                      "leakage_mw": entry[3] * 1e3, "power_mw": sum(entry[1:]) * 1e3,
                                      "signoff_clock_pins_added_mw": added[revision][key] * 1e3}
                                for key, entry in power[revision].items()},
                    "data_pins_mw": sum(results[revision][3].values()) * 1e3,
                    "unclear_peak_cells": results[revision][4][0],
                    "unclear_peak_mw": results[revision][4][1] * 1e3,
                    "placed_mw": total[revision] * 1e3,
                    "placed_signoff_reading_mw": total_read[revision] * 1e3,
                    "signoff": signoff[revision],
                }
                for revision in REVISIONS
            },
            "new_cells": {"registers": new_registers, "clock_gates": len(new_cells) - new_registers,
                          "power_mw": new_power * 1e3},
            "rtl_estimates_mw": dict(RTL_ESTIMATES, new_cells=RTL_NEW_CELLS),
        }
        Path(arguments.json).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.json).write_text(json.dumps(result, indent=1) + "\n")
        say(f"figures in {arguments.json}")
    say(f"PASS: {METAL} {total[METAL] * 1e3:.3f} mW and {LOW_POWER} {total[LOW_POWER] * 1e3:.3f} mW at placement, "
        f"every cell in one change")


if __name__ == "__main__":
    try:
        main()
    except BreakdownError as error:
        print(f"power_estimate: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
