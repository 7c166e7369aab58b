#!/usr/bin/env python3
"""Content stamps of the hand-off views, the release record and the metal change"""

import os
import re
import shutil
import struct
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(sys.argv[1]).resolve()
WORK = Path(sys.argv[2]).resolve()
MAKE = os.environ.get("MAKE", "make")
TREE = WORK / "tree"
BUILD = WORK / "build"
FAKE = WORK / "fake"
TREE_FILES = ["Makefile", "tools/tools.mk", "tools/eco_synth.tcl", "tools/eco_blocked_pins.sh", "flow", "scripts",
              "constraints", "signoff", "eco/m1/start.sha256"]
COMMON = [f"BUILD={BUILD}", f"CELL_LEF={FAKE}/cell.lef", f"TECH_LEF={FAKE}/tech.lef"]
# Run the tree's scripts with the test's own interpreter, without the site's
# packages, which take most of its start-up time.
BIN = WORK / "bin"
ENVIRONMENT = {name: value for name, value in os.environ.items()
               if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")
               and not name.startswith(("ECO_", "VIEW"))}
ENVIRONMENT["PATH"] = f"{BIN}{os.pathsep}{os.environ.get('PATH', '')}"
# A recipe that calls make runs during a dry run too, and its output could
# otherwise split make's own lines.
JOBS = ["-j2", "--output-sync=target"]
REMADE = re.compile(r"Must remake target '([^']*)'\.")

# Make settings of the metal change, each with another value
SETTINGS = {
    "ECO_REGISTER": "u_est.u_averager.other_code",
    "ECO_TOP": "ncm_other_clamp",
    "ECO_IN_PORT": "code_in",
    "ECO_OUT_PORT": "clamped_out",
    "ECO_SPARES": "spare_a*",
    "ECO_REGION_UM": "201",
    "ECO_NOT_LOGIC": "sg13g2_tie*",
    "ECO_CORNERS": "slow typ",
    "ECO_MIN_SLACK": "0.01",
    "ECO_ROUTE_TRIES": "5",
    "ECO_ROUTE_ARGS": "-bridge_antennas -verbose",
}

passed = 0
failed = 0


def key(path):
    return str(Path(path).relative_to(WORK))


def tree(*names):
    return {f"tree/{name}" for name in names}


# Stages of the hand-off views of one revision, with the inputs each must follow
def view_stages(revision, name):
    folder = BUILD / "views" if revision == "base" else BUILD / revision / "views"
    layout = f"fake/{revision}"
    flow = tree("flow/config.mk", "tools/tools.mk")
    database = {f"{layout}/6_final.odb"}
    spef = database | tree("flow/extract.tcl", "flow/scaled_rules.tcl", "flow/parasitics.tcl") | flow
    timing = spef | tree("constraints/ncm.sdc", "flow/views.tcl")
    stages = {f"{name} lef": (folder / f"{name}.lef", database | tree("flow/views.tcl") | flow)}
    stages[f"{name} spef"] = (folder / f"{name}_slow.spef", spef)
    stages[f"{name} func lib"] = (folder / f"{name}_slow_func.lib", timing | tree("constraints/func.sdc"))
    stages[f"{name} shift lib"] = (folder / f"{name}_slow_shift.lib", timing | tree("constraints/shift.sdc"))
    for mode in ("func", "shift"):
        stages[f"{name} {mode} sdc"] = (folder / f"{name}_{mode}.sdc", timing | tree(f"constraints/{mode}.sdc"))
    stages[f"{name} pins"] = (folder / f"{name}_pins.csv", {f"{layout}/6_final.def"} | tree("scripts/pin_table.py"))
    stages[f"{name} gds"] = (folder / f"{name}.gds", {f"{layout}/6_final.gds"})
    stages[f"{name} netlist"] = (folder / f"{name}.v", {f"{layout}/6_final.v"})
    return stages


# Stages of the metal change, with the inputs and settings each must follow
def change_stages():
    folder = BUILD / "ncm_sinr_m1" / "eco"
    final = "build/flow/results/ihp-sg13g2/ncm/ncm_sinr"
    metal = "build/flow/results/ihp-sg13g2/ncm/ncm_sinr_m1"
    flow = tree("flow/config.mk", "tools/tools.mk")
    start = {f"{final}/6_final.def", f"{final}/6_final.gds"} | tree("eco/m1/start.sha256", "scripts/eco_start.py",
                                                                    "scripts/gds_digest.py")
    spares = start | {"fake/cell.lef"} | tree("scripts/eco_spares.py", "scripts/eco_def.py")
    timing = tree("flow/extract.tcl", "flow/scaled_rules.tcl", "flow/parasitics.tcl", "flow/eco_timing.tcl", "flow/clock_report.tcl",
                  "constraints/ncm.sdc") | flow
    before = spares | {f"{final}/6_final.odb"} | timing | {"ECO_REGISTER", "ECO_SPARES", "ECO_CORNERS"}
    synth = spares | {"build/ncm_sinr_m1/rtl/ncm_averager_clamp.sv"} | tree("tools/eco_synth.tcl", "tools/tools.mk") \
        | {"ECO_TOP", "ECO_REGISTER", "ECO_SPARES", "ECO_NOT_LOGIC"}
    route = synth | tree("scripts/eco_map.py", "scripts/eco_antennas.py", "flow/eco_route.tcl", "flow/fastroute.tcl",
                         "flow/parasitics.tcl", "constraints/ncm.sdc", "tools/eco_blocked_pins.sh") \
        | {"fake/tech.lef"} | flow \
        | {"ECO_IN_PORT", "ECO_OUT_PORT", "ECO_REGION_UM", "ECO_ROUTE_TRIES", "ECO_ROUTE_ARGS"}
    splice = route | {"build/ncm_sinr_m1/eco/change.json"} | tree("scripts/eco_splice.py")
    final_stage = splice | {f"{final}/6_1_fill.sdc", f"{final}/6_final.sdc"} \
        | tree("flow/eco_load.tcl", "scripts/eco_same_def.py")
    netlist = synth | {"build/ncm_sinr/synth/ncm.v"} | tree("scripts/eco_netlist.py", "scripts/eco_map.py") \
        | {"ECO_IN_PORT", "ECO_OUT_PORT"}
    clocks = {f"build/ncm_sinr_m1/eco/before/clock_{corner}.txt" for corner in ("slow", "typ", "fast")}
    after = {f"{metal}/6_final.odb"} | clocks | tree("scripts/eco_clock_compare.py") | timing \
        | {"ECO_REGISTER", "ECO_CORNERS", "ECO_MIN_SLACK"}
    xor = {f"{final}/6_final.gds", f"{metal}/6_final.gds"} | tree("scripts/frontend_xor.py")
    return {
        "start": (folder / "start.txt", start),
        "before": (folder / "before.done", before),
        "synth": (folder / "change.v", synth),
        "route": (folder / "routed.def", route),
        "splice": (folder / "spliced.def", splice),
        "final": (folder / "final.done", final_stage),
        "netlist": (BUILD / "ncm_sinr_m1" / "synth" / "ncm.v", netlist),
        "after": (folder / "after.done", after),
        "frontend xor": (folder / "frontend_xor.txt", xor),
    }


# The views take the slow corner alone, to keep the dry runs short.
VIEW_SETTINGS = ["VIEW_CORNERS=slow", "VIEW_MODE_CORNERS=slow"]
GROUPS = {
    "ncm views": (["REVISION=base", f"VIEW_RESULTS={FAKE}/base"] + VIEW_SETTINGS, view_stages("base", "ncm")),
    "ncm_sinr views": (["REVISION=ncm_sinr", f"VIEW_RESULTS={FAKE}/ncm_sinr"] + VIEW_SETTINGS,
                       view_stages("ncm_sinr", "ncm_sinr")),
    "metal change": (["REVISION=ncm_sinr_m1"], change_stages()),
}
STAGES = {name: inputs for _, stages in GROUPS.values() for name, (_, inputs) in stages.items()}
VIEW_GROUPS = {"ncm views", "ncm_sinr views"}
GROUP_OF = {name: group for group, (_, stages) in GROUPS.items() for name in stages}
INPUT_FILES = sorted({item for inputs in STAGES.values() for item in inputs if "/" in item})


def make(arguments, makefile=None):
    command = [MAKE, "-C", str(TREE), "--no-print-directory"] + (["-f", makefile] if makefile else []) + arguments
    return subprocess.run(command, capture_output=True, text=True, env=ENVIRONMENT)


# Stages that make would run, from a dry run of each given group
# The groups share no stamp, so two dry runs of two jobs each run side by side.
def remade(extra=(), makefile=None, groups=GROUPS):
    def one(group):
        variables, stages = GROUPS[group]
        outputs = {str(path): name for name, (path, _) in stages.items()}
        result = make(JOBS + ["-n", "--debug=b"] + COMMON + variables + list(extra) + sorted(outputs), makefile)
        if result.returncode != 0:
            raise RuntimeError(f"{group}: make -n exit {result.returncode}\n{result.stderr[-2000:]}")
        return {outputs[match.group(1)] for line in result.stdout.splitlines()
                if (match := REMADE.search(line)) and match.group(1) in outputs}

    with ThreadPoolExecutor(2) as pool:
        return set().union(*pool.map(one, groups))


# Touch every stage's output after its stamp, the folders made first as the recipes would
# The pin tables are one target of two files, and make -t touches the one asked for.
def build_all(extra=(), makefile=None, groups=GROUPS):
    for group in groups:
        variables, stages = GROUPS[group]
        outputs = [path for path, _ in stages.values()]
        outputs += [path.with_suffix(".rst") for path in outputs if path.name.endswith("_pins.csv")]
        for path in outputs:
            path.parent.mkdir(parents=True, exist_ok=True)
        result = make(JOBS + ["-t"] + COMMON + variables + list(extra) + sorted(map(str, outputs)), makefile)
        if result.returncode != 0:
            sys.exit(f"stamps test: make -t for {group} exit {result.returncode}\n{result.stderr[-2000:]}")


# Stamp files with their bytes and dates, to put the built state back after a dry run
def stamps():
    return {path: (path.read_bytes(), path.stat().st_mtime_ns) for path in sorted(WORK.glob("build/**/*.sha"))}


def restore(saved):
    for path, (data, mtime) in saved.items():
        path.write_bytes(data)
        os.utime(path, ns=(mtime, mtime))


def verdict(name, good, detail):
    global passed, failed
    print(f"  {'ok' if good else 'FAILED'}: {name}: {detail}", flush=True)
    if good:
        passed += 1
    else:
        failed += 1


def describe(names):
    return ", ".join(sorted(names)) or "nothing"


# Judge a dry run against the stages that list the changed input
def judge(expected, actual):
    missed = expected - actual
    extra = actual - expected
    if not missed and not extra:
        return True, f"remakes {len(actual)} stages"
    text = []
    if missed:
        text.append(f"not remade: {describe(missed)}")
    if extra:
        text.append(f"remade without cause: {describe(extra)}")
    return False, "; ".join(text)


# Change one input by a byte, or a setting, and put the built state back
# A revision's routed database is checked on both revisions' views, and a
# file of the tree on the base revision's alone.
def check_change(item, makefile=None, extra=(), groups=None):
    expected = {name for name, inputs in STAGES.items() if item in inputs}
    if groups is None:
        groups = {GROUP_OF[name] for name in expected}
        if item.startswith("fake/") and item.endswith(".odb"):
            groups |= VIEW_GROUPS
        elif item.startswith("tree/") and VIEW_GROUPS <= groups:
            groups.discard("ncm_sinr views")
    expected = {name for name in expected if GROUP_OF[name] in groups}
    saved = stamps()
    if "/" in item:
        path = WORK / item
        data = path.read_bytes()
        times = path.stat()
        path.write_bytes(data + b"#")
        try:
            actual = remade(extra, makefile, groups)
        finally:
            path.write_bytes(data)
            os.utime(path, ns=(times.st_atime_ns, times.st_mtime_ns))
    else:
        actual = remade([f"{item}={SETTINGS[item]}"] + list(extra), makefile, groups)
    restore(saved)
    return judge(expected, actual)


# Build with a fault in place, change an input it leaves out, then build as before
def check_fault(item, extra, group):
    build_all(extra, groups=[group])
    result = check_change(item, extra=extra, groups={group})
    build_all(groups=[group])
    return result


# Touch every input, as a fresh checkout would, and expect nothing remade
def check_touch(makefile=None):
    saved = stamps()
    later = time.time_ns() + 10**9
    for item in INPUT_FILES:
        os.utime(WORK / item, ns=(later, later))
    actual = remade(makefile=makefile)
    after = stamps()
    rewritten = {key(path) for path in saved if after.get(path) != saved[path]}
    restore(saved)
    if actual or rewritten:
        return False, f"remade {describe(actual)}; stamps rewritten: {describe(rewritten)}"
    return True, f"{len(INPUT_FILES)} inputs touched, nothing remade, {len(saved)} stamps kept"


def fake_tree():
    shutil.rmtree(WORK, ignore_errors=True)
    TREE.mkdir(parents=True)
    for name in TREE_FILES:
        source = ROOT / name
        target = TREE / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_dir():
            shutil.copytree(source, target, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy(source, target)
    for item in INPUT_FILES:
        path = WORK / item
        if not path.exists():
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(f"{item}\n")


# Copy the Makefile with one line changed, for a planted fault
def faulty_makefile(name, pattern, replacement):
    text = (TREE / "Makefile").read_text()
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"stamps test: {name}: no line matches {pattern}")
    path = WORK / f"{name}.mk"
    path.write_text(changed)
    return str(path)


# Release record on small views of two revisions, run for real
RELEASE_BUILD = WORK / "release"
RECORD = WORK / "release" / "record.txt"
RELEASE = [f"BUILD={RELEASE_BUILD}", "RELEASE_REVISIONS=base ncm_sinr", f"RELEASE_RECORD={RECORD}"]


# Write a GDS with one structure, ncm
def gds():
    def record(kind, data_type, payload=b""):
        return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload

    dates = struct.pack(">12h", 2026, 1, 2, 3, 4, 5, 2026, 1, 2, 3, 4, 5)
    return b"".join([record(0x00, 0x02, struct.pack(">h", 600)), record(0x01, 0x02, dates),
                     record(0x02, 0x06, b"ncm\0"), record(0x05, 0x02, dates), record(0x06, 0x06, b"ncm\0"),
                     record(0x07, 0x00), record(0x04, 0x00)])


def view_text(path, name):
    suffix = path.suffix
    if suffix == ".gds":
        return gds()
    text = {
        ".lef": "MACRO ncm\nEND ncm\n",
        ".v": "module ncm;\nendmodule\n",
        ".spef": '*SPEF "ieee 1481-1999"\n*DESIGN "ncm"\n',
        ".lib": f"library ({path.stem}) {{\n  cell (ncm) {{\n  }}\n}}\n",
        ".sdc": "create_clock -name clk -period 6.51 [get_ports clk]\n",
    }.get(suffix, f"{name} pins\n")
    return text.encode()


def release_views():
    files = {}
    for revision in ("base", "ncm_sinr"):
        result = make(["-s", f"BUILD={RELEASE_BUILD}", f"REVISION={revision}", "view-files"])
        name, folder, *names = result.stdout.split()
        files[revision] = [Path(folder) / file for file in names]
        for path in files[revision]:
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_bytes(view_text(path, name))
    return files


def record_written(makefile=None, extra=()):
    before = RECORD.stat().st_mtime_ns if RECORD.exists() else None
    result = make(["release-record"] + RELEASE + list(extra), makefile)
    if result.returncode != 0:
        raise RuntimeError(f"release-record exit {result.returncode}\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return RECORD.exists() and RECORD.stat().st_mtime_ns != before


def check_release():
    files = release_views()
    views = files["base"] + files["ncm_sinr"]
    print("stamps test: release record, first run", flush=True)
    verdict("written", record_written(), str(RECORD.relative_to(WORK)))

    print("stamps test: release record, every input touched", flush=True)
    later = time.time_ns() + 10**9
    for path in views + [TREE / "scripts/release_digest.py"]:
        os.utime(path, ns=(later, later))
    verdict("touched", not record_written(), f"{len(views) + 1} inputs touched, record kept")

    print("stamps test: release record, every view of ncm, one of ncm_sinr and the script changed", flush=True)
    for path in files["base"] + files["ncm_sinr"][:1] + [TREE / "scripts/release_digest.py"]:
        path.write_bytes(path.read_bytes() + b"\n")
        verdict(key(path), record_written(), "record written again")
    verdict("RELEASE_REVISIONS", record_written(extra=["RELEASE_REVISIONS=base"]), "one revision, written again")
    record_written()

    print("stamps test: planted fault, the record's stamp without its script", flush=True)
    makefile = faulty_makefile("release_fault", r"^\t\tscripts/release_digest\.py$", "\t\tMakefile")
    record_written(makefile)
    script = TREE / "scripts/release_digest.py"
    script.write_bytes(script.read_bytes() + b"\n")
    missed = not record_written(makefile)
    verdict("fault found", missed, "the changed script left the record as it was" if missed else "no miss seen")
    record_written()


def main():
    start = time.monotonic()
    print(f"stamps test: fake tree in {WORK}", flush=True)
    fake_tree()
    BIN.mkdir()
    (BIN / "python3").write_text(f'#!/bin/sh\nexec "{sys.executable}" -S "$@"\n')
    (BIN / "python3").chmod(0o755)
    subprocess.run(["git", "init", "-q"], cwd=TREE, check=True)
    subprocess.run(["git", "add", "-A"], cwd=TREE, check=True)
    subprocess.run(["git", "-c", "user.name=ncm", "-c", "user.email=ncm@localhost", "-c", "commit.gpgsign=false",
                    "commit", "-q", "-m", "stamps test tree"], cwd=TREE, check=True)
    build_all()
    stage_count = sum(len(stages) for _, stages in GROUPS.values())
    print(f"stamps test: {stage_count} stages of 3 groups built with make -t", flush=True)

    print("stamps test: as built", flush=True)
    actual = remade()
    verdict("as built", not actual, f"remade {describe(actual)}")

    print("stamps test: every input touched", flush=True)
    verdict("touched", *check_touch())

    print(f"stamps test: each of {len(INPUT_FILES)} inputs changed by a byte", flush=True)
    for item in INPUT_FILES:
        verdict(item, *check_change(item))

    print(f"stamps test: each of {len(SETTINGS)} settings of the metal change changed", flush=True)
    for item in SETTINGS:
        verdict(item, *check_change(item))

    print("stamps test: planted fault, the abstract's stamp without flow/views.tcl", flush=True)
    good, detail = check_fault("tree/flow/views.tcl", ["VIEW_LEF_INPUTS=$(VIEW_DATABASE) $(VIEW_FLOW)"], "ncm views")
    verdict("fault found", not good and "lef" in detail, detail)

    print("stamps test: planted fault, the route's stamp without ECO_REGION_UM", flush=True)
    good, detail = check_fault("ECO_REGION_UM", ["ECO_ROUTE_SETTINGS=ECO_REGISTER ECO_IN_PORT ECO_OUT_PORT ECO_SPARES "
                                                 "ECO_ROUTE_TRIES ECO_ROUTE_ARGS"], "metal change")
    verdict("fault found", not good and "route" in detail, detail)

    print("stamps test: planted fault, the abstract on the date of flow/views.tcl", flush=True)
    makefile = faulty_makefile("date_fault", r"^(\$\(VIEWS\)/\$\(VIEW_NAME\)\.lef: .*)$", r"\1 flow/views.tcl")
    good, detail = check_touch(makefile)
    verdict("fault found", not good and "lef" in detail, detail)

    check_release()

    print("stamps test: as built at the end", flush=True)
    actual = remade()
    verdict("as built", not actual, f"remade {describe(actual)}")

    print(f"stamps test: {time.monotonic() - start:.1f} s")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
