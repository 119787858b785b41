#!/usr/bin/env python3
# ==============================================================================
# stage_tables.py  stage area, register and power tables of a build
# ==============================================================================

import argparse
import concurrent.futures
import json
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
import textwrap
import time
import tomllib
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
TCL = REPOSITORY / "scripts" / "stage_tables.tcl"

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Each database with the log of the stage that wrote it, and the column of
# the tables that it falls in
DATABASES = [
    ("1_scan",      "scan",      None),
    ("2_floorplan", "floorplan", "3_place"),
    ("3_1_global",  "global",    "3_place"),
    ("3_2_stitch",  "stitch",    "3_place"),
    ("3_place",     "place",     "3_place"),
    ("4_1_tree",    "tree",      "4_1_tree"),
    ("4_cts",       "cts",       "4_cts"),
    ("5_1_grt",     "grt",       "5_1_grt"),
    ("5_2_route",   "route",     "5_2_route"),
    ("5_3_fill",    "fill",      "5_3_fill"),
    ("6_final",     "eco",       "6_final"),
]
COLUMNS = ["3_place", "4_1_tree", "4_cts", "5_1_grt", "5_2_route", "5_3_fill", "6_final"]

CLASSES = [
    ("clock",          "clock tree"),
    ("hold_function",  "hold buffers, functional paths"),
    ("hold_shift",     "hold buffers, shift paths"),
    ("placement",      "global placement buffers"),
    ("slew",           "slew and load repair"),
    ("setup",          "setup repair buffers"),
    ("pin",            "SRAM pin buffers"),
    ("port",           "port buffers"),
    ("tie",            "tie cells"),
    ("antenna_buffer", "antenna buffers, routing"),
    ("diode_route",    "antenna diodes, routing"),
    ("diode_eco",      "antenna diodes, ECO"),
    ("removed",        "cells removed"),
    ("resized",        "resized cells"),
]

# Classes that the tables leave out when no stage adds them
OPTIONAL_CLASSES = {"antenna_buffer"}

# Name of each step's new cells, as the flow scripts and the tools give them
NAME_RULES = [
    (r"^(clk_|clkbuf_)|_clone_\d+$",                         "clock"),
    (r"^hold\d+$",                                           "hold"),
    (r"^pin_buffer_\d+$",                                    "pin"),
    (r"^(input|output)\d+$",                                 "port"),
    (r"^antenna_buffer_\d+$",                                "antenna_buffer"),
    (r"^ANTENNA_eco_\d+$",                                   "diode_eco"),
    (r"^ANTENNA_\d+$",                                       "diode_route"),
    (r"^(rebuffer|split|clone)\d+$",                         "setup"),
    (r"^(wire|load_slew|max_cap|max_length|fanout|place)\d+$", "slew"),
]

# Log lines that count each step's new cells
LOG_COUNTS = {
    "hold":           r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers",
    "setup":          r"\[INFO RSZ-0040\] Inserted (\d+) buffers",
    "slew":           r"\[INFO RSZ-0038\] Inserted (\d+) buffers in \d+ nets",
    "port":           r"\[INFO RSZ-002[78]\] Inserted (\d+) \S+ (?:input|output) buffers",
    "pin":            r"^place: (\d+) macro pin buffers",
    "tie":            r"\[INFO RSZ-0042\] Inserted (\d+) tie",
    "diode_route":    r"\[INFO GRT-0015\] Inserted (\d+) diodes",
    "diode_eco":      r"^eco: (\d+) diodes at ",
    "antenna_buffer": r"^antenna: (\d+) nets ",
    "spare":          r"^spares: \d+ groups, (\d+) cells",
}

# Log lines that count cells of a step that a later step removed
LOG_REMOVED = {
    "diode_route": r"^antenna: \d+ nets .* in place of (\d+) diodes",
}
LOG_RESIZES = {
    "repair_design":  r"\[INFO RSZ-0039\] Resized (\d+) instances",
    "repair_timing":  r"\[INFO RSZ-0051\] Resized (\d+) instances",
}

PHYSICAL = r"__(tapvpwrvgnd|decap|fill)_\d+$"
DIODE = r"__diode_\d+$"
TIE = r"__conb_\d+$"
BUFFER = r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$"
FLOP = r"__s?e?df(\w+?)_\d+$"
GATE = r"__\w*lclkp\w*_\d+$"
SPARE = r"^spare_\d+_"
GATE_CLONE = r"_clone_\d+$"
RTL_GATE_CLONE = r"_clock_gate_clone_\d+$"
CLOCK_PINS = {"CLK", "CLK_N", "clk0", "clk1"}

TOP = "top level and repair"
SHARED = "clock tree, shared"
SPARES = "spare cells"
UNIT_ORDER = [
    "u_sample_in", "u_sample_buffer", "u_search_ctrl",
    "g_lane[0].u_lane", "g_lane[1].u_lane", "g_lane[2].u_lane",
    "u_metric_buffer", "u_peak_picker", "u_channel_est", "u_equalizer",
    "u_report", "u_ring", "u_core_reset_sync", "u_ring_reset_sync",
]


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def plain(name):
    return name.replace("\\", "")


def path_parts(name):
    return re.findall(r"(?:[^.\[]|\[[^\]]*\])+", plain(name))


def unit_of(name):
    parts = path_parts(name)
    if len(parts) < 2:
        return TOP
    if parts[0].startswith("g_") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def unit_key(unit):
    if unit in UNIT_ORDER:
        return (0, UNIT_ORDER.index(unit), unit)
    if unit in (SHARED, TOP, SPARES):
        return (2, [SHARED, TOP, SPARES].index(unit), unit)
    return (1, 0, unit)


# ------------------------------------------------------------------------------
# Tool runs
# ------------------------------------------------------------------------------

def run(command, cwd, log, env=None, done=None):
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, env=env)
    text = Path(log).read_text(errors="replace")
    if result.returncode != 0:
        fail(f"{command[0]} ended with {result.returncode} in {cwd}, see {log}:\n{text[-2000:]}")
    if done and done not in text:
        fail(f"{command[0]} did not print '{done}', see {log}")
    return text


def dump_stage(database, work):
    script = work / f"{database.stem}.tcl"
    cells = work / f"{database.stem}.cells"
    script.write_text(f"source {{{TCL}}}\nwrite_stage_cells {{{database}}} {{{cells}}}\n")
    run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
        work, work / f"{database.stem}.log")
    return cells


def run_power(signoff, work):
    folder = work / "power"
    folder.mkdir()
    source = (signoff / "power" / "power.tcl").read_text()
    marker = "} ::so::error]} {"
    if source.count(marker) != 1:
        fail("the sign-off power script has no single error handler to insert before")
    if "source ports.sdc" in source:
        shutil.copy(signoff / "power" / "ports.sdc", folder / "ports.sdc")
    at = source.index(marker)
    added = f"source {{{TCL}}}\nwrite_clock_pin_power clock_pins.tsv\n\n"
    (folder / "power.tcl").write_text(source[:at] + added + source[at:])
    text = run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", "power.tcl"],
               folder, folder / "power.log", done="SCRIPT FINISHED")
    if "CLOCK PINS" not in text:
        fail("the power run did not write the clock pin power")
    return folder


def run_synthesis(revision, build, work):
    tree = work / "tree"
    tree.mkdir()
    archive = subprocess.run(["git", "-C", str(REPOSITORY), "archive", revision], capture_output=True)
    if archive.returncode != 0:
        fail(f"git archive {revision}: {archive.stderr.decode().strip()}")
    subprocess.run(["tar", "-x", "-C", str(tree)], input=archive.stdout, check=True)
    design = json.loads((tree / "design.json").read_text())["top"]

    # The flow's own script, up to the flop mapping
    script = (tree / "flow" / "stages" / "synth.tcl").read_text()
    cut = re.search(r"^\s*yosys dfflibmap\b", script, re.M)
    if not cut:
        fail(f"flow/stages/synth.tcl at {revision} has no dfflibmap step")
    gated = re.search(r"^\s*yosys clockgate\b", script[:cut.start()], re.M) is not None
    flops = work / "flops.json"
    script = script[:cut.start()] + (
        "\nyosys delete {t:$_*} {t:$_*DFF*} %d\n"
        f"yosys write_json {{{flops}}}\n")
    (tree / "stage_tables_synth.tcl").write_text(script)

    build_dir = work / "build" / design
    build_dir.mkdir(parents=True)
    shutil.copytree(build / "setup", build_dir / "setup")
    env = dict(os.environ, BUILD_DIR=str(build_dir), DESIGN=design, DESIGN_JSON="design.json")
    run(["yosys", "-q", "-l", str(work / "yosys.log"), "-c", "stage_tables_synth.tcl"],
        tree, work / "yosys.out", env=env)
    if "End of script" not in (work / "yosys.log").read_text(errors="replace"):
        fail("yosys did not reach the end of the cut synthesis script")
    return flops, gated


# ------------------------------------------------------------------------------
# Stage cell lists
# ------------------------------------------------------------------------------

class Stage:
    def __init__(self, path):
        self.cells = {}
        self.loads = {}
        self.ports = {}
        ports = count = None
        for number, line in enumerate(open(path), 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "inst" and len(fields) >= 5:
                name, master, master_type, area = fields[1:5]
                pins = []
                for entry in fields[5:]:
                    match = re.fullmatch(r"(in|out|inout):([^=]+)=(.+)", entry)
                    if not match:
                        fail(f"{path}:{number}: cannot read pin '{entry}'")
                    pins.append(match.groups())
                    if match.group(1) != "out":
                        self.loads.setdefault(match.group(3), []).append((name, match.group(2)))
                self.cells[name] = (master, master_type, float(area), pins)
            elif kind == "port" and len(fields) == 4:
                if fields[2] == "OUTPUT":
                    self.loads.setdefault(fields[3], []).append(("port", fields[1]))
                self.ports[fields[1]] = fields[3]
            elif kind == "database" and len(fields) == 2:
                continue
            elif kind == "end" and len(fields) == 3:
                ports, count = int(fields[1]), int(fields[2])
            else:
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
        if count is None or count != len(self.cells) or ports != len(self.ports):
            fail(f"{path} is cut short")

    def outputs(self, name):
        return [net for direction, pin, net in self.cells[name][3] if direction == "out"]

    # Loads at the end of each chain of buffers, as (cell, pin) pairs
    def terminal_loads(self, name, seen=None):
        seen = seen if seen is not None else set()
        found = []
        for net in self.outputs(name):
            for load, pin in self.loads.get(net, []):
                if load != "port" and pin == "A" and re.search(BUFFER, self.cells[load][0]) and load not in seen:
                    seen.add(load)
                    found.extend(self.terminal_loads(load, seen))
                else:
                    found.append((load, pin))
        return found


def is_physical(master):
    return re.search(PHYSICAL, master) is not None


def is_function(cell):
    return cell[1] != "BLOCK" and not is_physical(cell[0])


def is_spare(name):
    return re.search(SPARE, plain(name)) is not None


def step_of(name, master):
    if re.search(TIE, master):
        return "tie"
    for pattern, step in NAME_RULES:
        if re.search(pattern, plain(name)):
            if step.startswith("diode") != bool(re.search(DIODE, master)):
                fail(f"{name} is named as {step} but is a {master}")
            if re.search(GATE_CLONE, plain(name)) and not re.search(GATE, master):
                fail(f"{name} is named as a clock gate clone but is a {master}")
            return step
    return None


def classify(stage, database, name):
    master = stage.cells[name][0]
    step = step_of(name, master)
    if step is None:
        fail(f"{database}: no class for new cell {name} ({master})")
    loads = None
    if step in ("slew", "setup", "hold"):
        loads = stage.terminal_loads(name)
    if step in ("slew", "setup") and loads and all(pin in CLOCK_PINS for _, pin in loads):
        return step, "clock"
    if step == "slew" and database == "3_1_global":
        return step, "placement"
    if step == "hold":
        shift = loads and all(
            (load == "port" and pin.startswith("scan_out"))
            or (load != "port" and pin == "SCD" and re.search(FLOP, stage.cells[load][0]))
            for load, pin in loads)
        return step, "hold_shift" if shift else "hold_function"
    return step, step


def log_sum(text, pattern):
    return sum(int(value) for value in re.findall(pattern, text, re.M))


def stage_changes(before, after, database, log_text):
    table = {key: [0, 0.0] for key, _ in CLASSES}
    physical = [0, 0.0]
    spare = [0, 0.0]
    steps = {}
    removed_masters = {}
    for name, cell in after.cells.items():
        old = before.cells.get(name)
        if old is None:
            if cell[1] == "BLOCK":
                fail(f"{database}: new macro {name}")
            if is_physical(cell[0]):
                physical[0] += 1
                physical[1] += cell[2]
                continue
            if is_spare(name):
                steps["spare"] = steps.get("spare", 0) + 1
                spare[0] += 1
                spare[1] += cell[2]
                continue
            step, key = classify(after, database, name)
            steps[step] = steps.get(step, 0) + 1
            table[key][0] += 1
            table[key][1] += cell[2]
        elif old[0] != cell[0]:
            if is_function(old) != is_function(cell):
                fail(f"{database}: {name} changed from {old[0]} to {cell[0]}")
            if is_physical(cell[0]):
                physical[1] += cell[2] - old[2]
            elif is_spare(name):
                spare[1] += cell[2] - old[2]
            else:
                table["resized"][0] += 1
                table["resized"][1] += cell[2] - old[2]
    for name, cell in before.cells.items():
        if name in after.cells:
            continue
        if is_physical(cell[0]):
            physical[0] -= 1
            physical[1] -= cell[2]
        elif is_spare(name):
            spare[0] -= 1
            spare[1] -= cell[2]
        elif cell[1] == "BLOCK":
            fail(f"{database}: macro {name} removed")
        else:
            table["removed"][0] -= 1
            table["removed"][1] -= cell[2]
            short = cell[0].replace("sky130_fd_sc_hd__", "")
            removed_masters[short] = removed_masters.get(short, 0) + 1

    # Step counts against the stage log
    notes = []
    for step, pattern in LOG_COUNTS.items():
        if step == "slew" and database == "3_1_global":
            continue
        logged = log_sum(log_text, pattern)
        taken = log_sum(log_text, LOG_REMOVED[step]) if step in LOG_REMOVED else 0
        found = steps.get(step, 0)
        if found > logged - taken:
            fail(f"{database}: {found} new cells named as {step}, the log reports {logged}"
                 + (f" less {taken} removed" if taken else ""))
        if found < logged - taken:
            notes.append(f"{database} keeps {found} of the {logged - taken} {step} cells that its log reports"
                         + (f" after it removed {taken}" if taken else ""))
    resizes = {step: log_sum(log_text, pattern) for step, pattern in LOG_RESIZES.items()}
    return table, physical, spare, notes, resizes, removed_masters


def totals(stage):
    function = [cell for name, cell in stage.cells.items() if is_function(cell) and not is_spare(name)]
    diodes = [cell for cell in function if re.search(DIODE, cell[0])]
    physical = [cell for cell in stage.cells.values() if is_physical(cell[0])]
    spares = [cell for name, cell in stage.cells.items() if is_spare(name)]
    return {
        "cells":    len(function),
        "area":     sum(cell[2] for cell in function),
        "diodes":   len(diodes),
        "diode_area": sum(cell[2] for cell in diodes),
        "spares":   len(spares),
        "spare_area": sum(cell[2] for cell in spares),
        "physical": len(physical),
        "macros":   sum(1 for cell in stage.cells.values() if cell[1] == "BLOCK"),
    }


def synthesis_report(build):
    path = build / "reports" / "synth_cells.rpt"
    text = path.read_text()
    at = text.rfind("\n=== ")
    section = text[at:] if at >= 0 else ""
    cells = re.search(r"^\s+(\d+)\s+\S+\s+cells$", section, re.M)
    area = re.search(r"Chip area for module '[^']*': ([0-9.]+)", section)
    sequential = re.search(r"of which used for sequential elements: ([0-9.]+)", section)
    macros = sum(int(count) for count in re.findall(r"^\s+(\d+)\s+-\s+\w*_\w*$", section, re.M))
    if not (cells and area and sequential):
        fail(f"{path} has no final cell and area section")
    return int(cells.group(1)) - macros, float(area.group(1)), float(sequential.group(1))


# ------------------------------------------------------------------------------
# Registers and enables
# ------------------------------------------------------------------------------

def flop_kind(master):
    match = re.search(FLOP, master)
    if not match:
        return None
    code = match.group(1)
    if code.startswith("bb"):
        fail(f"no column for flops with reset and set ({master})")
    return {"r": "reset", "s": "set", "x": "none"}.get(code[0]) or fail(f"unknown flop {master}")


def enable_groups(path):
    design = json.loads(Path(path).read_text())
    modules = design["modules"]
    tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top modules")
    flops = {}
    groups = {}

    def walk(module_name, prefix):
        module = modules[module_name]
        names = {}
        for net, entry in module.get("netnames", {}).items():
            for bit in entry["bits"]:
                if isinstance(bit, int):
                    better = not net.startswith("$") and (bit not in names or len(net) < len(names[bit]))
                    if bit not in names or better:
                        names[bit] = net
        for cell_name, cell in module["cells"].items():
            kind = cell["type"]
            full = prefix + cell_name
            if kind in modules and modules[kind]["cells"]:
                walk(kind, full + ".")
            elif kind.startswith("$_") and "DFF" in kind:
                enable = cell["connections"].get("E")
                flops[full] = enable is not None
                if enable is not None:
                    if len(enable) != 1:
                        fail(f"{full} has an enable of {len(enable)} bits")
                    polarity = kind.rstrip("_")[-1]
                    bit = enable[0]
                    label = names.get(bit, str(bit)) if isinstance(bit, int) else f"constant {bit}"
                    key = (unit_of(full), prefix, str(bit), polarity)
                    entry = groups.setdefault(key, {"width": 0, "net": prefix + label})
                    entry["width"] += 1

    walk(tops[0], "")
    return flops, groups


BUCKETS = [("1", 1, 1), ("2-7", 2, 7), ("8-15", 8, 15), ("16-31", 16, 31), ("32+", 32, math.inf)]


# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

def read_power(folder, signoff, final, limits):
    power = {}
    path = folder / "instances.tsv"
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} has no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: cannot read '{line[:80]}'")
        power[fields[0]] = (fields[1], *[float(value) for value in fields[2:]])

    clock_pins = {}
    path = folder / "clock_pins.tsv"
    lines = path.read_text().splitlines()
    if len(lines) < 2 or lines[0] != "instance\tcell\tclock_pin_internal_w" or not lines[-1].startswith("end\t"):
        fail(f"{path} is not complete")
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{path}:{number}: cannot read '{line[:80]}'")
        clock_pins[fields[0]] = float(fields[2])
    if int(lines[-1].split("\t")[1]) != len(clock_pins):
        fail(f"{path} is cut short")

    # The sign-off's own grouping of the instances
    groups = {}
    path = signoff / "power" / "clocks.log"
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"GROUP (clock|sequential) (.+)", line)
        if match:
            groups.setdefault(match.group(2), set()).add(match.group(1))
    if not any("clock" in value for value in groups.values()) or not any("sequential" in value for value in groups.values()):
        fail(f"{path} lists no clock or sequential group")

    report = json.loads((signoff / "report.json").read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"the sign-off report has no {key}")
    stated = tomllib.loads(Path(limits).read_text()).get("power", {}).get("macro_mw", {})

    names = {plain(name): name for name in final.cells}
    table = {}
    groups_mw = {"clock": 0.0, "sequential": 0.0, "combinational": 0.0, "macro": 0.0}
    clock_cells = [name for name, value in groups.items() if "clock" in value]
    clock_units = clock_tree_units(final, names, clock_cells)
    for name, (cell, internal, switching, leakage, total) in power.items():
        if name not in names:
            fail(f"{name} of the power run is not in 6_final")
        master_type = final.cells[names[name]][1]
        group = groups.get(name, set())
        if is_spare(name):
            unit = SPARES
        elif "clock" in group and master_type != "BLOCK":
            unit = clock_units[name]
        else:
            unit = unit_of(name)
        row = table.setdefault(unit, {key: 0.0 for key in ("tree", "pins", "registers", "logic", "sram", "stated")})
        mw = total * 1e3
        if master_type == "BLOCK":
            if cell not in stated:
                fail(f"the limits give no power for {cell}")
            row["sram"] += mw
            row["stated"] += stated[cell]
            groups_mw["macro"] += mw + stated[cell]
        elif "clock" in group:
            row["tree"] += mw
            groups_mw["clock"] += mw
        elif "sequential" in group:
            if name not in clock_pins:
                fail(f"register {name} has no clock pin power")
            pins = clock_pins[name] * 1e3
            row["pins"] += pins
            row["registers"] += mw - pins
            groups_mw["sequential"] += mw
        else:
            row["logic"] += mw
            groups_mw["combinational"] += mw

    for key, figure in (("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                        ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw")):
        if abs(groups_mw[key] - figures[figure]) > 0.001:
            fail(f"{key} power {groups_mw[key]:.4f} mW, the sign-off gives {figures[figure]:.4f} mW")
    total = sum(groups_mw.values())
    if abs(total - figures["power_mw"]) > 0.001:
        fail(f"total power {total:.4f} mW, the sign-off gives {figures['power_mw']:.4f} mW")
    check = report.get("checks", {}).get("power", {}).get("items", [])
    workload = next((item["text"] for item in check if item.get("name") == "total"), None)
    if workload is None:
        fail("the sign-off report has no power total item")
    return table, groups_mw, figures, workload


# A clock cell belongs to a unit when every sink below it does.
def clock_tree_units(final, names, clock_cells):
    clock = {names[name] for name in clock_cells if name in names}
    if len(clock) != len(clock_cells):
        fail("a clock cell of the sign-off is not in 6_final")
    units = {}

    def unit(name):
        if name in units:
            return units[name]
        units[name] = SHARED
        found = set()
        for net in final.outputs(name):
            for load, pin in final.loads.get(net, []):
                if load == "port":
                    found.add(SHARED)
                elif load in clock:
                    found.add(unit(load))
                else:
                    found.add(unit_of(load))
        units[name] = found.pop() if len(found) == 1 else SHARED
        return units[name]

    return {plain(name): unit(name) for name in clock}


# ------------------------------------------------------------------------------
# Text
# ------------------------------------------------------------------------------

def number(value, digits=0):
    if isinstance(value, str):
        return value
    if digits == 0:
        text = f"{round(value):,d}"
        return "0" if text == "-0" else text
    text = f"{value:,.{digits}f}"
    return text[1:] if re.fullmatch(r"-0\.0*", text) else text


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)

    numeric = [all(re.fullmatch(r"-?[0-9,.]+", str(row[i])) for row in rows) for i in range(len(header))]

    def line(row):
        cells = [str(value).rjust(width) if numeric[i] and i else str(value).ljust(width)
                 for i, (value, width) in enumerate(zip(row, widths))]
        return ("   " + " ".join(cells)).rstrip()

    body = [line(row) for row in rows]
    return "\n".join([f".. table:: {title}", "", rule, line(header), rule] + body + [rule, ""])


def paragraph(text):
    return textwrap.fill(text, width=78, break_long_words=False, break_on_hyphens=False) + "\n"


def bullet(text):
    return textwrap.fill(text, width=78, initial_indent="* ", subsequent_indent="  ",
                         break_long_words=False, break_on_hyphens=False)


def section(title):
    return f"{title}\n{'=' * len(title)}\n"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=Path)
    parser.add_argument("signoff", type=Path, nargs="?")
    parser.add_argument("--last", default="6_final", choices=[name for name, _, column in DATABASES if column])
    parser.add_argument("--run", default="this build")
    parser.add_argument("--revision", default="HEAD")
    parser.add_argument("--limits", type=Path, default=REPOSITORY / "signoff" / "kottayam_abd.limits.toml")
    parser.add_argument("--work", type=Path)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    # A build that has not reached 6_final is measured up to --last, without
    # the power tables, which need the sign-off of the final layout.
    build = args.build.resolve()
    last = args.last
    databases = DATABASES[:[name for name, _, _ in DATABASES].index(last) + 1]
    columns = COLUMNS[:COLUMNS.index(databases[-1][2]) + 1]
    with_power = last == "6_final"
    if with_power and args.signoff is None:
        fail("the power tables need the sign-off folder of 6_final")
    if not with_power and args.signoff is not None:
        fail(f"the power tables need 6_final, so no sign-off folder goes with --last {last}")
    final_label = "the final layout" if with_power else last

    needed = [build / f"{name}.odb" for name, _, _ in databases]
    needed += [build / "logs" / f"{log}.log" for _, log, column in databases if column]
    needed += [build / "setup" / "macros.txt", build / "reports" / "synth_cells.rpt"]
    if with_power:
        signoff = args.signoff.resolve()
        needed += [args.limits, signoff / "report.json"]
        needed += [signoff / "power" / name for name in ("power.tcl", "clocks.log")]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        fail("missing inputs: " + ", ".join(missing))

    if args.work:
        work = args.work.resolve()
        if work.exists() and any(work.iterdir()):
            fail(f"{work} is not empty")
        work.mkdir(parents=True, exist_ok=True)
    else:
        work = Path(tempfile.mkdtemp(prefix="stage_tables."))

    # The power run takes longest, so it starts first.
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(4, max(1, args.jobs))) as pool:
        power_job = pool.submit(run_power, signoff, work) if with_power else None
        synthesis_job = pool.submit(run_synthesis, args.revision, build, work)
        dump_jobs = {name: pool.submit(dump_stage, build / f"{name}.odb", work) for name, _, _ in databases}
        dumps = {name: job.result() for name, job in dump_jobs.items()}
        flops_json, gated_in_synthesis = synthesis_job.result()
        power_folder = power_job.result() if with_power else None

    # Cells by class and stage
    changes = {column: {key: [0, 0.0] for key, _ in CLASSES} for column in columns}
    physical = {column: [0, 0.0] for column in columns}
    spares = {column: [0, 0.0] for column in columns}
    resizes = {column: {step: 0 for step in LOG_RESIZES} for column in columns}
    removed = {column: {} for column in columns}
    notes = []
    contents = {}
    previous = None
    first = None
    bank_clones = 0
    antenna_removed = 0
    for name, log, column in databases:
        stage = Stage(dumps[name])
        contents[name] = totals(stage)
        if previous is None:
            first = stage
        else:
            log_text = (build / "logs" / f"{log}.log").read_text(errors="replace")
            table_part, physical_part, spare_part, stage_notes, stage_resizes, stage_removed = \
                stage_changes(previous, stage, name, log_text)
            for key in table_part:
                changes[column][key][0] += table_part[key][0]
                changes[column][key][1] += table_part[key][1]
            physical[column][0] += physical_part[0]
            physical[column][1] += physical_part[1]
            spares[column][0] += spare_part[0]
            spares[column][1] += spare_part[1]
            bank_clones += sum(1 for cell in stage.cells if cell not in previous.cells
                               and re.search(GATE_CLONE, plain(cell)) and not re.search(RTL_GATE_CLONE, plain(cell)))
            antenna_removed += log_sum(log_text, LOG_REMOVED["diode_route"])
            for step in stage_resizes:
                resizes[column][step] += stage_resizes[step]
            for master, count in stage_removed.items():
                removed[column][master] = removed[column].get(master, 0) + count
            notes.extend(stage_notes)
            delta_cells = contents[name]["cells"] - contents[previous_name]["cells"]
            delta_area = contents[name]["area"] - contents[previous_name]["area"]
            counted = sum(value[0] for key, value in table_part.items() if key != "resized")
            area = sum(value[1] for value in table_part.values())
            if counted != delta_cells or abs(area - delta_area) > 0.01:
                fail(f"{name}: the classes add {counted} cells and {area:.2f} um2, "
                     f"the database {delta_cells} cells and {delta_area:.2f} um2")
        previous = stage
        previous_name = name
    final = stage
    if contents["1_scan"]["macros"] != contents[last]["macros"]:
        fail(f"the macro count changes between 1_scan and {last}")

    # Flops by unit and kind, and gating at the scan netlist
    units = {}
    flop_names = set()
    spare_flops = 0
    for name, cell in final.cells.items():
        kind = flop_kind(cell[0])
        if kind and is_spare(name):
            spare_flops += 1
        elif kind:
            row = units.setdefault(unit_of(name), {"reset": 0, "set": 0, "none": 0, "gated": 0})
            row[kind] += 1
            flop_names.add(plain(name))
    gate_nets = {net for name, cell in first.cells.items() if "lclkp" in cell[0] for net in first.outputs(name)}
    port_nets = set(first.ports.values())
    scan_flops = 0
    for name, cell in first.cells.items():
        if flop_kind(cell[0]) and not is_spare(name):
            scan_flops += 1
            clock_net = next((net for direction, pin, net in cell[3] if pin == "CLK"), None)
            if clock_net in gate_nets:
                units.setdefault(unit_of(name), {"reset": 0, "set": 0, "none": 0, "gated": 0})["gated"] += 1
            elif clock_net not in port_nets:
                fail(f"1_scan: {name} is clocked by {clock_net}, which neither a port nor a clock gate drives")
    if scan_flops != len(flop_names):
        fail(f"1_scan holds {scan_flops} flops and {last} {len(flop_names)}")

    synthesis_flops, groups = enable_groups(flops_json)
    unmatched = [name for name in synthesis_flops if name not in flop_names]
    enables = {}
    for (unit, _, _, _), entry in groups.items():
        row = enables.setdefault(unit, {"flops": 0, "buckets": [0] * len(BUCKETS), "wide": 0})
        row["flops"] += entry["width"]
        for index, (_, low, high) in enumerate(BUCKETS):
            if low <= entry["width"] <= high:
                row["buckets"][index] += 1
        if entry["width"] >= 8:
            row["wide"] += entry["width"]

    if with_power:
        power, groups_mw, figures, workload = read_power(power_folder, signoff, final, args.limits)

    # ------------------------------------------------------------------
    # Document
    # ------------------------------------------------------------------

    run_name = args.run
    source = "build and sign-off" if with_power else f"build up to {last}"
    contents_line = "cells, registers and power" if with_power else "cells and registers"
    out = [
        f".. Generated by scripts/stage_tables.py from {run_name}'s {source}. Do not edit.",
        ".. " + "=" * 76,
        f".. {run_name}-tables.rst  {contents_line} of {run_name}",
        ".. " + "=" * 76,
        "",
    ]
    heading = f"{run_name[:1].upper()}{run_name[1:]}: cells by stage, registers and power"
    if not with_power:
        heading = f"{run_name[:1].upper()}{run_name[1:]}: cells by stage and registers"
    out += ["=" * len(heading), heading, "=" * len(heading), ""]
    scan, final_totals = contents["1_scan"], contents[last]
    added_area = final_totals["area"] - scan["area"]
    added_diodes = final_totals["diode_area"] - scan["diode_area"]
    if with_power:
        measured = (f"These tables measure the stage databases of {run_name}, its synthesis at revision "
                    f"{args.revision} up to flop mapping, and its sign-off power run.")
    else:
        measured = (f"These tables measure the stage databases of {run_name} up to {last} and its "
                    f"synthesis at revision {args.revision} up to flop mapping. The power tables are "
                    f"left out, because the power run needs the sign-off of 6_final.")
    summary = (
        f"{measured} Area is the area of "
        f"the cell outlines in the LEF, without the {final_totals['macros']} SRAM macros. From "
        f"the scan netlist to {final_label} the function cells grow from "
        f"{number(scan['area'])} um2 to {number(final_totals['area'])} um2. That is "
        f"{number(added_area)} um2 added, of which {number(added_diodes)} um2 is antenna "
        f"diodes, so {number(added_area - added_diodes)} um2 of logic, buffers and clock cells.")
    if final_totals["spares"]:
        summary += (
            f" The {number(final_totals['spares'])} spare cells take another "
            f"{number(final_totals['spare_area'])} um2 and are not function cells, so {final_label} "
            f"holds {number(final_totals['area'] + final_totals['spare_area'])} um2 of cells in all.")
    out.append(paragraph(summary))

    # Databases
    out.append(section("1. Stage databases"))
    synth_cells, synth_area, synth_sequential = synthesis_report(build)
    with_spares = any(contents[name]["spares"] for name, _, _ in databases)
    text = (
        "Each database holds the cells in the table below. Cells and area count every cell "
        "except taps, decaps and fillers, so the antenna diodes are included, and they are also "
        "given apart. The synthesis row comes from the synthesis report, before each flop was "
        f"replaced by its scan version, and {number(synth_sequential)} um2 of its area is flops.")
    if with_spares:
        text += " Spare cells are not counted in cells and area, and have columns of their own."
    out.append(paragraph(text))
    rows = [["1_synth (report)", number(synth_cells), number(synth_area), "0", "0"]
            + (["0", "0"] if with_spares else []) + ["0"]]
    for name, _, _ in databases:
        entry = contents[name]
        rows.append([name, number(entry["cells"]), number(entry["area"]), number(entry["diodes"]),
                     number(entry["diode_area"])]
                    + ([number(entry["spares"]), number(entry["spare_area"])] if with_spares else [])
                    + [number(entry["physical"])])
    out.append(table("Table 1.1 Cells in each database",
                     ["Database", "Cells", "Area (um2)", "Diodes", "Diode area (um2)"]
                     + (["Spares", "Spare area (um2)"] if with_spares else []) + ["Tap, decap, fill"], rows))

    # Classes
    out.append(section("2. Cells added by stage"))
    text = (
        "Each column holds the change from the database before it. The 3_place column counts "
        "from 1_scan through floorplan, global placement, stitching and placement"
        + (", and the 6_final column is the ECO" if "6_final" in columns else "")
        + ". A new cell is classed by the name that its flow step gives "
        "it, and a repair buffer also by what it drives. Removed cells and the area change of "
        "resized cells have rows of their own, and each total matches the change between the "
        "databases of Table 1.1.")
    if with_spares:
        text += " Spare cells are given apart below the total, like taps, decaps and fill."
    out.append(paragraph(text + " The cells that each stage added are counted in Table 2.1."))
    shown = [(key, label) for key, label in CLASSES if key not in OPTIONAL_CLASSES
             or any(changes[column][key][0] or changes[column][key][1] for column in columns)]
    for index in (0, 1):
        rows = []
        for key, label in shown:
            if key == "resized" and index == 0:
                continue
            values = [changes[column][key][index] for column in columns]
            rows.append([label] + [number(value) for value in values] + [number(sum(values))])
        values = [sum(changes[column][key][index] for key, _ in CLASSES if not (index == 0 and key == "resized"))
                  for column in columns]
        rows.append(["function cells, total"] + [number(value) for value in values] + [number(sum(values))])
        if with_spares:
            values = [spares[column][index] for column in columns]
            rows.append(["spare cells, apart"] + [number(value) for value in values] + [number(sum(values))])
        values = [physical[column][index] for column in columns]
        rows.append(["tap, decap and fill, apart"] + [number(value) for value in values] + [number(sum(values))])
        if index == 0:
            values = [changes[column]["resized"][0] for column in columns]
            rows.append(["resized cells, not added"] + [number(value) for value in values] + [number(sum(values))])
            out.append(table("Table 2.1 Cells added by class and stage", ["Class"] + columns + ["Total"], rows))
            out.append(paragraph("Table 2.2 gives the area of the same cells in um2."))
        else:
            out.append(table("Table 2.2 Area added by class and stage (um2)", ["Class"] + columns + ["Total"], rows))

    with_buffers = "antenna_buffer" in dict(shown)
    clock_rule = (
        "The clock tree holds the cells that flow/kottayam_abd/clock.tcl names ``clk_`` (trunk, "
        "spine, tap, branch, leaf and balance buffers) and ``_clock_gate_clone_``, the tree "
        "builder's ``clkbuf_`` cells on clk_ring, the ECO's balance buffers, and every repair "
        "buffer whose loads, followed through buffers, are only clock pins.")
    if bank_clones:
        clock_rule = clock_rule.replace("``_clock_gate_clone_``", "``_clone_``") + (
            " A ``_clone_`` cell is a leaf copy of a clock gate of the RTL or of synthesis, and "
            "the gate that it replaces counts as a removed cell.")
    rules = [
        clock_rule,
        "Hold buffers are the ``hold`` cells of repair_timing -hold. One counts as on a shift "
        "path when every load at the end of its buffer chain is the SCD pin of a flop or a "
        "scan_out port, in the database where it first appears.",
        "Global placement buffers are the ``place`` and ``wire`` cells that timing-driven "
        "global placement keeps from its own repair of slew and load.",
        "Slew and load repair adds the ``wire``, ``load_slew`` and ``max_cap`` cells of "
        "repair_design, and setup repair the ``rebuffer``, ``split`` and ``clone`` cells of "
        "repair_timing -setup.",
        "SRAM pin buffers are the ``pin_buffer_`` cells of flow/stages/place.tcl, port buffers "
        "the ``input`` and ``output`` cells of buffer_ports, and tie cells the conb_1 copies "
        "of repair_tie_fanout.",
    ]
    if with_spares:
        rules.append(
            "Spare cells are the ``spare_`` groups that flow/kottayam_abd/spares.tcl places in "
            "the band during placement, each with its own tie cell. They are kept from repair "
            "and are not function cells.")
    if with_buffers:
        rules.append(
            "Antenna buffers are the ``antenna_buffer_`` cells of flow/kottayam_abd/antenna.tcl. "
            "Global route puts one at the sink of a long net with one sink and removes the "
            "diodes that its first antenna repair had put on that net.")
    rules += [
        "Routing diodes are the ``ANTENNA_`` cells of repair_antennas in global and detailed "
        "routing, and ECO diodes the ``ANTENNA_eco_`` cells that the ECO places at gate pins.",
        "A resized cell keeps its name under another master. Both repair_design and setup "
        "repair resize, and the databases cannot tell which step did it, so Table 2.3 gives "
        "the counts that the logs report for each.",
    ]
    out.append(paragraph("The classes are told apart by these rules."))
    for text in rules:
        out.append(bullet(text))
    out.append("")
    checked = ["hold", "setup", "slew and load", "port and pin buffers", "tie cells"]
    checked += ["antenna buffers"] if with_buffers else []
    checked += ["spare cells"] if with_spares else []
    text = (
        f"The count of every class named by a step was checked against the stage logs "
        f"({', '.join(checked)} and diodes). A class that holds "
        "more cells than its log reports stops the generator, and one that holds fewer is "
        "listed below Table 2.3. The buffers of global placement cannot be checked, because "
        "its log counts the cells of every repair round that it tried.")
    if antenna_removed:
        text += (f" The routing diodes are checked against the count that global route logs less "
                 f"the {number(antenna_removed)} that the antenna buffers replaced.")
    out.append(paragraph(text))

    out.append(paragraph("The stage logs report the resizes of Table 2.3 by step."))
    rows = []
    for column in columns:
        rows.append([column, number(resizes[column]["repair_design"]), number(resizes[column]["repair_timing"]),
                     number(changes[column]["resized"][0]), number(changes[column]["resized"][1])])
    out.append(table("Table 2.3 Resized cells",
                     ["Stage", "Logged, repair_design", "Logged, setup repair", "Cells resized", "Area change (um2)"],
                     rows))
    for note in notes:
        out.append(bullet(f"{note[:1].upper()}{note[1:]}."))
    if notes:
        out.append("")
    out.append(paragraph("Table 2.4 lists the cells that each stage removed."))
    rows = []
    for column in columns:
        if removed[column]:
            listed = ", ".join(f"{count} {master}" for master, count in
                               sorted(removed[column].items(), key=lambda item: (-item[1], item[0]))[:4])
            rows.append([column, number(sum(removed[column].values())), listed])
    out.append(table("Table 2.4 Removed cells", ["Stage", "Cells", "Most common masters"], rows))

    # Registers
    out.append(section("3. Flip-flops by unit"))
    text = (
        "The unit is the first part of the instance path, or the first two parts for a "
        f"generate block. The kind of each flop comes from its master in {final_label}, and "
        "a flop counts as behind a gate when a clock gate of the scan netlist drives its clock "
        "pin.")
    if spare_flops:
        text += f" The {number(spare_flops)} spare flops are left out."
    out.append(paragraph(text + " Table 3.1 gives the flops of each unit."))
    rows = []
    names_sorted = sorted(set(units) | set(enables), key=unit_key)
    sums = [0, 0, 0, 0, 0]
    for unit in names_sorted:
        row = units.get(unit, {"reset": 0, "set": 0, "none": 0, "gated": 0})
        values = [row["reset"], row["set"], row["none"], row["reset"] + row["set"] + row["none"], row["gated"]]
        sums = [a + b for a, b in zip(sums, values)]
        rows.append([unit] + [number(value) for value in values])
    rows.append(["total"] + [number(value) for value in sums])
    out.append(table("Table 3.1 Flip-flops by unit and kind",
                     ["Unit", "Reset (sdfrtp)", "Set (sdfstp)", "Neither (sdfxtp)", "Total", "Behind a gate"], rows))

    text = (
        "The enable flops of the kit are not used, so synthesis holds a flop with an enable by a "
        "multiplexer from Q back to D. The enables were read from the flow's own synthesis "
        "script, stopped before dfflibmap, as the enable net of each $_DFFE_, $_SDFFE_, "
        "$_SDFFCE_ or $_DFFSRE_ cell in its module. Flops of one module instance that share an "
        "enable net and polarity form a group.")
    if gated_in_synthesis:
        text += (" The script's clockgate step comes before that point, so the flops of a gated "
                 "bank have no enable left, and the groups are the enables that stay with a "
                 "multiplexer.")
    out.append(paragraph(text + " Table 3.2 counts the groups of each unit by width."))
    rows = []
    sums = [0] * (2 + len(BUCKETS))
    for unit in names_sorted:
        row = enables.get(unit, {"flops": 0, "buckets": [0] * len(BUCKETS), "wide": 0})
        values = [row["flops"]] + row["buckets"] + [row["wide"]]
        sums = [a + b for a, b in zip(sums, values)]
        rows.append([unit] + [number(value) for value in values])
    rows.append(["total"] + [number(value) for value in sums])
    out.append(table("Table 3.2 Enable groups by unit",
                     ["Unit", "Flops with enable"] + [f"Groups of {label}" for label, _, _ in BUCKETS]
                     + ["Flops in groups of 8+"], rows))
    out.append(paragraph(
        f"Synthesis holds {number(len(synthesis_flops))} flops before mapping and {final_label} "
        f"{number(len(flop_names))}, because the optimization after dfflibmap merges or removes "
        f"some. Of the synthesis flops, {number(len(unmatched))} have no flop of the same name in "
        f"{final_label}. The widest groups are listed in Table 3.3, some of them under the "
        f"internal names that synthesis gives a net without a name in the RTL."))
    widest = sorted(groups.values(), key=lambda entry: (-entry["width"], entry["net"]))[:12]
    out.append(table("Table 3.3 Widest enable groups", ["Enable net", "Flops"],
                     [[f"``{entry['net']}``", number(entry["width"])] for entry in widest]))

    # Power
    if with_power:
        out.append(section("4. Power by unit"))
        stated_mw = sum(row["stated"] for row in power.values())
        liberty_mw = sum(row["sram"] for row in power.values())
        out.append(paragraph(
            f"The sign-off's own power script was run again in a copy, on the same database, "
            f"parasitics and activity ({workload}), and gives {figures['power_mw']:.1f} mW in all. "
            f"The SRAMs take {liberty_mw:.2f} mW from their Liberty model and {stated_mw:.1f} mW "
            f"from the power that the limits state for each macro. Those figures rest on the macro "
            f"model and are estimates."))
        out.append(paragraph(
            "The clock network is counted in two parts. The tree cells are the sign-off's clock "
            "group, which holds every cell with an output in a clock network (buffers and gate "
            "clones). Their power includes the switching of the clock nets, so the wire and pin "
            "capacitance of every flop and macro clock pin is in it. The flop clock pins are the "
            "internal power that each flop draws from its clock alone. It was measured by setting "
            "the toggle rate of every other pin of the flop to zero, with its duty kept, and taking "
            "the internal power of the flop again. The registers column holds the rest of the power "
            "of the flops. A tree cell belongs to a unit when every sink below it lies in that unit, "
            "and the other tree cells are shared. Table 4.1 gives the split in mW at tt."))
        keys = ["tree", "pins", "registers", "logic", "sram", "stated"]
        rows = []
        sums = [0.0] * (len(keys) + 1)
        for unit in sorted(power, key=unit_key):
            values = [power[unit][key] for key in keys]
            values.append(sum(values))
            sums = [a + b for a, b in zip(sums, values)]
            rows.append([unit] + [number(value, 3) for value in values])
        rows.append(["total"] + [number(value, 3) for value in sums])
        out.append(table("Table 4.1 Power by unit (mW)",
                         ["Unit", "Tree cells", "Flop clock pins", "Registers", "Logic", "SRAM, Liberty",
                          "SRAM, stated", "Total"], rows))
        clock_network = sums[0] + sums[1]
        out.append(paragraph(
            f"Table 4.2 compares the sign-off's groups with this split. Without the SRAMs, the logic "
            f"and clock take {number(sums[-1] - sums[4] - sums[5], 2)} mW, of which the clock network "
            f"takes {number(clock_network, 2)} mW."))
        rows = [
            ["clock network", number(figures["clock_power_mw"], 3), number(clock_network, 3)],
            ["registers", number(figures["sequential_power_mw"], 3), number(sums[2], 3)],
            ["combinational logic", number(figures["combinational_power_mw"], 3), number(sums[3], 3)],
            ["SRAMs", number(figures["macro_power_mw"], 3), number(sums[4] + sums[5], 3)],
            ["total", number(figures["power_mw"], 3), number(sums[-1], 3)],
        ]
        out.append(table("Table 4.2 Power groups (mW)", ["Group", "Sign-off", "Flop clock pins moved"], rows))

    print("\n".join(out))
    print(f"stage_tables: {time.time() - start:.0f} s, work in {work}", file=sys.stderr)
    if not args.work:
        shutil.rmtree(work)


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, KeyError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"stage_tables: {error}", file=sys.stderr)
        sys.exit(1)
