#!/usr/bin/env python3
# SRAM power from counted accesses

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_breakdown import (BreakdownError, condition_probability, fail, need, read_activity, read_cells,  # noqa: E402
                             read_power_table, truth_table)

TOLERANCE = 0.001
STATES = ("idle", "read", "write", "unknown")
ENABLED = {"idle": False, "read": True, "write": True, "unknown": False}


def say(message):
    print(f"macro_power: {message}", flush=True)


def holds(expression, state):
    if expression is None:
        return True
    names, states = truth_table(expression)
    for name in names:
        if name not in state:
            fail(f"the condition {expression!r} names {name}, which the count does not give")
    return tuple(state[name] for name in names) in states


# Energy in pJ of one edge of a pin in one state of the macro
def pin_energy(cell, pin, state, edge):
    groups = [group for group in cell.power.get(pin, []) if holds(group.when, state)]
    if len(groups) > 1:
        fail(f"{cell.name} pin {pin}: {len(groups)} power groups hold in {state}")
    if not groups:
        return 0.0
    table = groups[0].rise if edge == "rise" else groups[0].fall
    return table.at(0.1) if table else 0.0


def access_energy(cell, write):
    state = {"A_MEN": True, "A_WEN": write, "A_REN": not write}
    return pin_energy(cell, "A_CLK", state, "rise") + pin_energy(cell, "A_CLK", state, "fall")


# One MACRO line per wrapper and state from the monitors
def read_counts(path):
    counts = {}
    pattern = re.compile(r"^MACRO (\S+) (.*)$")
    for number, line in enumerate(need(path, "simulation log").read_text().splitlines(), start=1):
        if not line.startswith("MACRO "):
            continue
        found = pattern.match(line)
        if not found:
            fail(f"{path}:{number}: unparsed line {line!r}")
        fields = {}
        for item in found.group(2).split():
            key, _, value = item.partition("=")
            if not value:
                fail(f"{path}:{number}: unparsed field {item!r}")
            fields[key] = value
        scope = found.group(1)
        found = re.match(r"^\w+\.dut\.(.*)\.u_monitor$", scope)
        if not found:
            fail(f"{path}:{number}: monitor {scope} is not under the bench's dut")
        macro = found.group(1) + ".u_macro"
        entry = counts.setdefault(macro, {"states": {}})
        try:
            if "state" in fields:
                state = fields.pop("state")
                if state not in STATES:
                    fail(f"{path}:{number}: unknown state {state}")
                entry["states"][state] = {key: int(value) for key, value in fields.items()}
            else:
                entry["width"] = int(fields["width"])
                entry["time_ns"] = float(fields["time_ns"])
                for key in ("macro_edges", "enable_rises", "enable_falls"):
                    entry[key] = int(fields[key])
        except (KeyError, ValueError) as error:
            fail(f"{path}:{number}: unparsed line {line!r} ({error})")
    if not counts:
        fail(f"{path}: no MACRO lines; did the monitors run?")
    for macro, entry in counts.items():
        missing = [state for state in STATES if state not in entry["states"]]
        if missing or "time_ns" not in entry:
            fail(f"{path}: the counts of {macro} are incomplete (missing {missing or 'the summary'})")
    return counts


def role(macro):
    if re.match(r"g_lane\[\d+\]\.u_lane\.u_pair_a", macro):
        return "lane buffers, pair A"
    if re.match(r"g_lane\[\d+\]\.u_lane\.u_pair_b", macro):
        return "lane buffers, pair B"
    if macro.startswith("u_seq."):
        return "result table"
    if macro.startswith("u_capture."):
        return "capture buffers"
    return "other"


def main(argv=None):
    parser = argparse.ArgumentParser(description="SRAM power from the accesses of a simulation")
    parser.add_argument("log", help="simulation log with the monitors' MACRO lines")
    parser.add_argument("power_dir", help="sign-off folder of the power run of the same test")
    parser.add_argument("--liberty", action="append", required=True, help="the macros' Liberty, once per file")
    parser.add_argument("--json", help="file for the figures")
    arguments = parser.parse_args(argv)

    power_dir = Path(arguments.power_dir)
    report = json.loads(need(power_dir / "report.json", "sign-off report").read_text())
    figures = report.get("figures", {})
    for key in ("workload_ns", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{power_dir}/report.json has no figure {key}")
    cells = read_cells(arguments.liberty)
    rows = read_power_table(power_dir / "power" / "instances.tsv")
    macros = {name: row for name, row in rows.items() if row[0] in cells}
    timer_total = sum(sum(row[1:]) for row in macros.values()) * 1e3
    if abs(timer_total - figures["macro_power_mw"]) > TOLERANCE * figures["macro_power_mw"]:
        fail(f"the macro rows add up to {timer_total:.3f} mW, the report gives {figures['macro_power_mw']:.3f} mW")

    counts = read_counts(arguments.log)
    if set(counts) != set(macros):
        fail(f"monitored macros {sorted(set(counts) - set(macros))} and macros of the power table "
             f"{sorted(set(macros) - set(counts))} differ")
    say(f"{len(counts)} macros counted in {arguments.log}")

    # The run must be the one that the sign-off measured
    for macro, entry in counts.items():
        if abs(entry["time_ns"] - figures["workload_ns"]) > TOLERANCE * figures["workload_ns"]:
            fail(f"{macro}: the simulation ran {entry['time_ns']:.3f} ns, the power run {figures['workload_ns']:.3f} ns")
    seconds = figures["workload_ns"] * 1e-9

    # The timer's reading: each pin's toggle rate times its tables, weighted
    # by the mean probability of each condition
    activity = read_activity(power_dir / "activity" / "activity.tcl", lambda pin: pin.rsplit(".", 1)[0] in macros)

    results = {}
    for macro, entry in sorted(counts.items()):
        cell = cells[macros[macro][0]]
        states = entry["states"]
        reads = states["read"]["cycles"]
        writes = states["write"]["cycles"]
        unknown = states["unknown"]["cycles"]
        if entry["macro_edges"] < reads + writes or entry["macro_edges"] > reads + writes + unknown:
            fail(f"{macro}: {entry['macro_edges']} clock edges at the macro against {reads + writes} accesses "
                 f"and {unknown} cycles of unknown enable")

        # Accesses
        read_energy = access_energy(cell, False)
        write_energy = access_energy(cell, True)
        access = reads * read_energy + writes * write_energy

        # Pins, each toggle under the enable of its cycle
        pins = defaultdict(float)
        din_states = defaultdict(float)
        din_outside = 0.0
        din_held = 0.0
        toggles = defaultdict(int)
        for state_name in STATES:
            counted = states[state_name]
            state = {"A_MEN": ENABLED[state_name]}
            for pin, key in (("A_DIN", "data"), ("A_ADDR", "address"), ("A_WEN", "write")):
                energy = (counted[f"{key}_rises"] * pin_energy(cell, pin, state, "rise")
                          + counted[f"{key}_falls"] * pin_energy(cell, pin, state, "fall"))
                pins[pin] += energy
                if pin == "A_DIN":
                    din_states[state_name] += energy
                if pin == "A_DIN" and state_name != "write":
                    din_outside += energy
            pins["A_REN"] += (counted["write_falls"] * pin_energy(cell, "A_REN", state, "rise")
                              + counted["write_rises"] * pin_energy(cell, "A_REN", state, "fall"))
            din_held += (counted["held_rises"] * pin_energy(cell, "A_DIN", state, "rise")
                         + counted["held_falls"] * pin_energy(cell, "A_DIN", state, "fall"))
            toggles[state_name] = counted["data_rises"] + counted["data_falls"]
            toggles[f"held {state_name}"] = counted["held_rises"] + counted["held_falls"]
        pins["A_MEN"] += (entry["enable_rises"] * pin_energy(cell, "A_MEN", {}, "rise")
                          + entry["enable_falls"] * pin_energy(cell, "A_MEN", {}, "fall"))

        # The gate-level run of the sign-off: the clock edges at the macro
        # and the data toggles
        clock_rate = activity.get(f"{macro}.A_CLK")
        if clock_rate is None:
            fail(f"no activity for {macro}.A_CLK")
        gate_edges = clock_rate[0] / 2 * seconds
        if abs(gate_edges - (reads + writes)) > 0.01 * max(reads + writes, 100):
            fail(f"{macro}: {reads + writes} accesses against {gate_edges:.0f} clock edges in the sign-off's run")
        gate_din = sum(rate for key, (rate, _) in activity.items() if key.startswith(f"{macro}.A_DIN[")) * seconds
        rtl_din = sum(states[state]["data_rises"] + states[state]["data_falls"] for state in STATES)

        # The timer's figures for the same pins
        duties = {}
        for pin in ("A_MEN", "A_WEN", "A_REN"):
            figure = activity.get(f"{macro}.{pin}")
            if figure is None:
                fail(f"no activity for {macro}.{pin}")
            duties[pin] = figure[1]
        timer_clock = 0.0
        timer_pins = 0.0
        timer_din = 0.0
        for key, (rate, _) in activity.items():
            if not key.startswith(macro + ".") or rate == 0:
                continue
            pin = key[len(macro) + 1:].split("[")[0]
            power = 0.0
            for group in cell.power.get(pin, []):
                probability = condition_probability(group.when, duties) if group.when else 1.0
                power += rate * probability * group.energy(0.1) * 1e-12
            if pin == "A_CLK":
                timer_clock += power
            else:
                timer_pins += power
            if pin == "A_DIN":
                timer_din += power
        results[macro] = {
            "cell": cell.name,
            "role": role(macro),
            "reads": reads,
            "writes": writes,
            "unknown_cycles": unknown,
            "gate_edges": gate_edges,
            "din_toggles_rtl": rtl_din,
            "din_toggles_gate": gate_din,
            "read_pj": read_energy,
            "write_pj": write_energy,
            "access_mw": access * 1e-12 / seconds * 1e3,
            "pins_mw": {pin: energy * 1e-12 / seconds * 1e3 for pin, energy in pins.items()},
            "din_toggles": dict(toggles),
            "din_outside_writes_mw": din_outside * 1e-12 / seconds * 1e3,
            "din_held_mw": din_held * 1e-12 / seconds * 1e3,
            "din_mw": pins["A_DIN"] * 1e-12 / seconds * 1e3,
            "din_states_mw": {state: energy * 1e-12 / seconds * 1e3 for state, energy in din_states.items()},
            "timer_din_mw": timer_din * 1e3,
            "timer_clock_mw": timer_clock * 1e3,
            "timer_pins_mw": timer_pins * 1e3,
            "timer_internal_mw": macros[macro][1] * 1e3,
            "timer_mw": sum(macros[macro][1:]) * 1e3,
        }

    # Energies of the tables
    for cell_name in sorted({result["cell"] for result in results.values()}):
        cell = cells[cell_name]
        say(f"{cell_name}: read {access_energy(cell, False):.4f} pJ, write {access_energy(cell, True):.4f} pJ; "
            f"A_DIN rise/fall {pin_energy(cell, 'A_DIN', {'A_MEN': True}, 'rise'):.4f}/"
            f"{pin_energy(cell, 'A_DIN', {'A_MEN': True}, 'fall'):.4f} pJ enabled, "
            f"{pin_energy(cell, 'A_DIN', {'A_MEN': False}, 'rise'):.4f}/"
            f"{pin_energy(cell, 'A_DIN', {'A_MEN': False}, 'fall'):.4f} pJ disabled")

    # By role and by type
    print(f"{'macros':<32} {'n':>2} {'reads':>8} {'writes':>8} {'access':>8} {'pins':>8} {'counted':>8} "
          f"{'timer clk':>9} {'timer pins':>10} {'timer':>8} {'ratio':>6}")
    keys = ("reads", "writes", "access_mw", "pins_mw", "timer_clock_mw", "timer_pins_mw", "timer_mw",
            "gate_edges", "din_toggles_rtl", "din_toggles_gate")

    def add_up(group):
        row = {"macros": len(group)}
        for key in keys:
            row[key] = sum(sum(result[key].values()) if isinstance(result[key], dict) else result[key]
                           for result in group)
        row["counted_mw"] = row["access_mw"] + row["pins_mw"]
        return row

    roles = defaultdict(list)
    types = defaultdict(list)
    for result in results.values():
        roles[result["role"]].append(result)
        types[result["cell"]].append(result)
    table = [(name, add_up(roles[name])) for name in
             ("lane buffers, pair A", "lane buffers, pair B", "result table", "capture buffers", "other") if name in roles]
    table += [(name, add_up(group)) for name, group in sorted(types.items())]
    totals = add_up(list(results.values()))
    for name, row in table + [("total", totals)]:
        ratio = row["counted_mw"] / row["timer_mw"] if row["timer_mw"] else float("nan")
        print(f"{name:<32} {int(row['macros']):>2} {int(row['reads']):>8} {int(row['writes']):>8} "
              f"{row['access_mw']:>8.3f} {row['pins_mw']:>8.3f} {row['counted_mw']:>8.3f} "
              f"{row['timer_clock_mw']:>9.3f} {row['timer_pins_mw']:>10.3f} {row['timer_mw']:>8.3f} {ratio:>6.2f}")
    say(f"accesses {int(totals['reads'] + totals['writes'])} against {totals['gate_edges']:.0f} macro clock edges in "
        f"the sign-off's gate-level run; A_DIN toggles {int(totals['din_toggles_rtl'])} against "
        f"{totals['din_toggles_gate']:.0f}")
    model = totals["timer_clock_mw"] + totals["timer_pins_mw"]
    internal = sum(result["timer_internal_mw"] for result in results.values())
    say(f"the timer's reading of the tables gives {model:.3f} mW against its {internal:.3f} mW of macro internal power")

    # A_DIN of the lane buffers outside writes
    lanes = [result for result in results.values() if result["role"].startswith("lane buffers")]
    din = {key: sum(result["din_toggles"].get(key, 0) for result in lanes)
           for key in ("idle", "read", "write", "unknown", "held idle", "held read", "held write", "held unknown")}
    outside = din["idle"] + din["read"] + din["unknown"]
    held = din["held idle"] + din["held read"] + din["held write"] + din["held unknown"]
    din_mw = sum(result["din_mw"] for result in lanes)
    outside_mw = sum(result["din_outside_writes_mw"] for result in lanes)
    held_mw = sum(result["din_held_mw"] for result in lanes)
    say(f"lane buffers' A_DIN: {din['write']} toggles in write cycles, {din['read']} in read cycles and "
        f"{din['idle'] + din['unknown']} in idle cycles")
    state_mw = {state: sum(result["din_states_mw"].get(state, 0.0) for result in lanes) for state in STATES}
    timer_din = sum(result["timer_din_mw"] for result in lanes)
    now = din["idle"] + din["read"] + din["write"] + din["unknown"]
    say(f"lane buffers' A_DIN: {din_mw:.3f} mW now, {state_mw['write']:.3f} mW in write cycles, "
        f"{state_mw['read']:.3f} mW in read cycles and {state_mw['idle'] + state_mw['unknown']:.3f} mW in idle cycles")
    say(f"lane buffers' A_DIN held at zero outside writes: {held} toggles and {held_mw:.3f} mW, saving "
        f"{din_mw - held_mw:.3f} mW; the timer's {timer_din:.3f} mW would fall by about "
        f"{timer_din * (1 - held / now):.3f} mW with the toggles")

    if arguments.json:
        Path(arguments.json).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.json).write_text(json.dumps({
            "generated_by": "scripts/macro_power.py",
            "log": str(arguments.log),
            "power_dir": str(power_dir),
            "seconds": seconds,
            "roles": dict(table),
            "total": dict(totals),
            "lane_din": {"toggles": din, "outside_writes": outside, "held": held, "now_mw": din_mw,
                         "states_mw": state_mw, "outside_writes_mw": outside_mw, "held_mw": held_mw,
                         "timer_mw": timer_din, "timer_held_mw": timer_din * held / now},
            "macros": results,
        }, indent=1) + "\n")
        say(f"figures in {arguments.json}")
    say(f"PASS: {len(results)} macros, {totals['counted_mw']:.3f} mW from the counts against the timer's "
        f"{totals['timer_mw']:.3f} mW")


if __name__ == "__main__":
    try:
        main()
    except BreakdownError as error:
        print(f"macro_power: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
