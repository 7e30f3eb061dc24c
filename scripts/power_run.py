#!/usr/bin/env python3
# Gate-level power run with macro clock checks

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import tempfile
import threading
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_cells  # noqa: E402
import used_spares  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SDC = ROOT / "constraints" / "frc_sampler.func.sdc"
CELL_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVORS = ["RVT", "LVT", "SLVT"]
MACRO_CELL = re.compile(r"^\s*(fakeram7_\w+)\s+(\\\S+|\w+)\s*\(", re.M)
WINDOW = re.compile(r"power_run: window (\d+) ps to (\d+) ps, (\d+) core cycles")
FIGURE = re.compile(r"^FIGURE cycles_per_pixel (\S+)")
TIME_UNITS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
GROUPS = [
    ("clock", "clock tree: buffers, inverters and clock gates on the clock nets"),
    ("sequential", "registers and latches, their clock pins included"),
    ("combinational", "logic gates, hold buffers and ties"),
    ("macro", "the eight SRAM macros"),
    ("total", "whole block"),
]

# Classes of cells, each cell in the first that takes it. The clock classes split the report's
# clock group, and every class sums with the others to the report's total.
CLASSES = [
    ("macros", "the eight SRAM macros"),
    ("spares", "spare cells, by their name prefix"),
    ("fill", "decap, fill and tap cells"),
    ("sram_gates", "clock gates that drive a macro clock"),
    ("sram_taps", "buffers from the tree to an SRAM clock gate"),
    ("other_gates", "the design's other clock gates"),
    ("tree", "other cells that drive a clock"),
    ("registers", "registers and latches, their clock pins included"),
    ("sram_holds", "hold buffers in front of the macro inputs"),
    ("holds", "other hold buffers"),
    ("logic", "logic gates and ties"),
]
CLOCK_CLASSES = ("sram_gates", "sram_taps", "other_gates", "tree")
FILL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
SPLIT_TOLERANCE = 1e-5
SPLIT_FLOOR_W = 1e-9
CELLS_TCL = Path(__file__).resolve().parent / "power_cells.tcl"
MACRO_CLOCK_PIN = "clk"
GATE_CLOCK_PIN = "CLK"

# Workload and idle benches, the workload at the core clock of the design description
CORE_PERIOD_NS = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]

WINDOWS = {
    "workload": {
        "top": "frc_power_tb",
        "files": [ROOT / "tb" / "frc_tb_pkg.sv", ROOT / "tb" / "frc_sampler_tb.sv",
                  ROOT / "tests" / "power" / "frc_power_tb.sv"],
        "scope": ["frc_power_tb", "bench", "dut"],
        "plusargs": ["+test=workload", f"+period_ns={CORE_PERIOD_NS}"],
    },
    "idle": {
        "top": "frc_idle_tb",
        "files": [ROOT / "tests" / "power" / "frc_idle_tb.sv"],
        "scope": ["frc_idle_tb", "dut"],
        "plusargs": ["+cycles=256"],
    },
}

# Accesses in the steady-state window
# The window runs from the first output beat of tile 1 to that of tile 5, so it holds the reads
# of tiles 1 to 4 (512 + 512 + 256 + 256 pixels). In steady state it also holds the fills of
# tiles 2 to 5, one full tile of 26 row pairs and three short ones of 22.
WINDOW_PIXELS = 1536
FILL_ROW_PAIRS = [26, 22, 22, 22]
BLOCKS = 9
BANK = re.compile(r"^g_bank_pair\[(\d)\]\.u_bank_pair\.u_frame_[ab]\.u_macro$")
QUEUE = re.compile(r"^u_kernel_queue\.g_macro\[(\d)\]\.u_sram\.u_macro$")

# Agreement of the report with the pulses and pin edges counted in the dump
# The layout tool was seen to charge nothing for the bus pins addr_in and wd_in, although the
# Liberty gives them 0.013 pJ an edge, so only the clock and the one-bit pins are counted.
# One clock edge is 0.47 uW and one ce_in edge 4.5 nW over the workload window, and the report
# was seen to agree with the count within 0.4 nW, so the tolerance stays far below one edge.
MODEL_TOLERANCE = 1e-6
MODEL_FLOOR_W = 1e-9
COUNTED_PINS = ("ce_in", "we_in")

# Band of the macro power above the expected pulses and leakage, for the one-bit pins and the
# switching of the read data, and the least saving against 1.1
BAND_ABOVE_W = 150e-6
SAVING_WORKLOAD_W = 8.0e-3
SAVING_IDLE_W = 20.0e-3

# Self-test: tie the enable of one macro's clock gate high in a copy of the netlist
SELFTEST_MACRO = "g_bank_pair[0].u_bank_pair.u_frame_a.u_macro"


def say(text):
    print(f"power_run: {text}", flush=True)


def command_template(option, variable, fields):
    template = option or os.environ.get(variable, "")
    if not template.strip():
        raise RuntimeError(f"no command: set {variable} or pass its option")
    for field in fields:
        if "{" + field + "}" not in template:
            raise RuntimeError(f"the command in {variable} must hold {{{field}}}")
    return template


def run_logged(command, work, log_name, timeout, echo):
    say(f"running {command}")
    say(f"log in {work / log_name}")
    lines = []
    start = time.time()
    with open(work / log_name, "w") as log:
        process = subprocess.Popen(command, shell=True, cwd=work, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, start_new_session=True)

        # Kill the whole run when it overstays, also while it prints nothing
        expired = threading.Event()
        watchdog = threading.Timer(timeout, lambda: (expired.set(), os.killpg(process.pid, signal.SIGKILL)))
        watchdog.start()
        try:
            for line in process.stdout:
                log.write(line)
                lines.append(line)
                if echo(line):
                    print(line, end="", flush=True)
            status = process.wait()
        finally:
            watchdog.cancel()
    if expired.is_set():
        raise RuntimeError(f"{log_name} ran past {timeout} s")
    say(f"{log_name} done in {time.time() - start:.0f} s")
    if status != 0:
        tail = "".join(lines[-10:])
        raise RuntimeError(f"exit {status}, see {work / log_name}:\n{tail}")
    return lines


# Liberty of the macros

def macro_energies(path):
    """Clock and input pin energies (pJ per edge) and leakage (W) of one macro's Liberty."""
    energies = {}
    leakage = None
    pin = None
    kind = None
    text = Path(path).read_text()
    for number, line in enumerate(text.splitlines(), 1):
        match = re.match(r"\s*(?:pin|bus)\s*\(\s*(\w+)\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*(rise_power|fall_power)\s*\(", line)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r'\s*values\s*\(\s*"([^"]+)"', line)
        if match and kind and pin:
            values = {float(value) for value in match.group(1).split(",")}
            if len(values) != 1:
                raise RuntimeError(f"{path} line {number}: {pin} {kind} depends on the slew")
            energies.setdefault(pin, {})[kind] = (values.pop(), number)
            kind = None
            continue
        match = re.match(r"\s*cell_leakage_power\s*:\s*([\d.]+)", line)
        if match:
            leakage = (float(match.group(1)) * 1e-6, number)
    if 'leakage_power_unit : "1uW"' not in text or "capacitive_load_unit (1,pf)" not in text:
        raise RuntimeError(f"{path} is not in uW and pF, which the energies here assume")
    for pin in ("clk",) + COUNTED_PINS:
        if set(energies.get(pin, {})) != {"rise_power", "fall_power"}:
            raise RuntimeError(f"{path} gives no rise and fall energy for {pin}")
        if energies[pin]["rise_power"][0] != energies[pin]["fall_power"][0]:
            raise RuntimeError(f"{path} gives {pin} different rise and fall energies")
    if leakage is None:
        raise RuntimeError(f"{path} gives no cell leakage")
    return {"clock_pj": energies["clk"]["rise_power"][0], "clock_line": energies["clk"]["rise_power"][1],
            "pin_pj": {pin: energies[pin]["rise_power"][0] for pin in COUNTED_PINS},
            "leakage_w": leakage[0], "leakage_line": leakage[1]}


def liberty_folder():
    return Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "lib" / "NLDM"


def liberty_files(masters):
    folder = liberty_folder()
    files = []
    for flavor in FLAVORS:
        for group in CELL_GROUPS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{flavor}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise RuntimeError(f"{len(found)} TT libraries for {group} {flavor} in {folder}")
            files += found
    # Read the macros last, because the first library sets the units of the constraints
    files += [folder / f"{master}.lib" for master in masters]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise RuntimeError(f"missing libraries: {missing}")
    return files


# Netlist

def plain(name):
    return name.replace("\\", "").strip()


def netlist_macros(text):
    macros = {plain(name): master for master, name in MACRO_CELL.findall(text)}
    if len(macros) != 8:
        raise RuntimeError(f"the netlist has {len(macros)} SRAM macros, expected 8")
    for name in macros:
        if not (BANK.match(name) or QUEUE.match(name)):
            raise RuntimeError(f"unexpected macro instance {name}")
    return macros


def expected_accesses(name):
    """Reads and writes of one macro in the steady-state window."""
    match = BANK.match(name)
    if match:
        pair = int(match.group(1))
        writes = sum(BLOCKS * len(range(pair, rows, 3)) for rows in FILL_ROW_PAIRS)
        return WINDOW_PIXELS, writes
    # Even entries go to queue macro 0 and odd ones to macro 1
    return WINDOW_PIXELS // 2, WINDOW_PIXELS // 2


def tie_gate_pin(text, macro, pin, value):
    """Reconnect one pin of the clock gate of a macro to a constant."""
    gate = macro[:-len("u_macro")] + "u_clock_gate.u_cell"
    found = re.search(r"^\s*ICG\w*\s+" + re.escape("\\" + gate) + r"\s*\(", text, re.M)
    if not found:
        raise RuntimeError(f"no clock gate {gate} in the netlist, so the copy cannot be made")
    end = text.index(";", found.end())
    statement = text[found.end():end]
    connection = re.search(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", statement)
    if not connection:
        raise RuntimeError(f"{gate} has no {pin} connection")
    start = found.end() + connection.start()
    stop = found.end() + connection.end()
    say(f"self-test: {gate} pin {pin} taken from {connection.group(1).strip()} to {value}")
    return text[:start] + f".{pin}({value})" + text[stop:]


# Simulation

def simulate(args, work, name, netlist, macro_models):
    bench = WINDOWS[name]
    template = command_template(args.sim_command, "POWER_SIM", ["files", "top"])
    files = [netlist] + kit_cells.model_files() + macro_models + bench["files"]
    missing = [str(path) for path in files if not Path(path).is_file()]
    if missing:
        raise RuntimeError(f"missing sources: {missing}")
    file_list = work / f"{name}_files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))

    dump = work / f"{name}.vcd"
    dump.unlink(missing_ok=True)
    command = template.format(files=shlex.quote(str(file_list)), top=bench["top"])
    command += " " + " ".join(bench["plusargs"] + [f"+vcd={shlex.quote(str(dump))}"])
    lines = run_logged(command, work, f"{name}_simulation.log", args.timeout,
                       lambda line: line.startswith(("power_run: ", "FIGURE", "BENCH", "ERROR")))

    # Take the window and, from the workload, the bench's verdict and figure
    windows = [match for match in map(WINDOW.search, lines) if match]
    if len(windows) != 1:
        raise RuntimeError(f"the {name} simulation printed {len(windows)} windows, expected one")
    begin, end, cycles = (int(value) for value in windows[0].groups())
    if end <= begin or cycles <= 0:
        raise RuntimeError(f"empty {name} window {begin} to {end} ps")
    if not dump.is_file() or dump.stat().st_size == 0:
        raise RuntimeError(f"the {name} simulation wrote no dump at {dump}")
    result = {"begin_ps": begin, "end_ps": end, "cycles": cycles, "dump": dump}
    if name == "workload":
        figures = [match for match in (FIGURE.match(line) for line in lines) if match]
        result["bench_pass"] = any(line.startswith("BENCH PASS") for line in lines)
        result["cycles_per_pixel"] = float(figures[0].group(1)) if len(figures) == 1 else None
    return result


# Dump

def rises(before, values):
    count = 0
    previous = before
    for value in values:
        if previous == "0" and value == "1":
            count += 1
        previous = value
    return count


def edges(before, values):
    sequence = [before] + values
    return sum(1 for a, b in zip(sequence, sequence[1:]) if {a, b} == {"0", "1"})


def scan_dump(dump, scope, macros, begin_ps, end_ps):
    """Pulses, accesses and pin edges of every macro in a window."""
    pins = ("clk",) + COUNTED_PINS
    step = dump_step_ps(dump)
    begin = round(begin_ps / step)
    end = round(end_ps / step)
    codes = {}
    with open(dump) as handle:
        # Map the block's clock and scan_en and each macro's one-bit pins
        path = []
        for line in handle:
            if line.startswith("$scope"):
                path.append(line.split()[2])
            elif line.startswith("$upscope"):
                path.pop()
            elif line.startswith("$var"):
                fields = line.split()
                if fields[2] != "1":
                    continue
                if path == scope and fields[4] in ("core_clk", "scan_en"):
                    codes[("block", fields[4])] = fields[3]
                elif path[:-1] == scope and path[-1] in macros and fields[4] in pins:
                    codes[(path[-1], fields[4])] = fields[3]
            elif line.startswith("$enddefinitions"):
                break
        needed = [("block", "core_clk"), ("block", "scan_en")] + [(macro, pin) for macro in macros for pin in pins]
        missing = [f"{owner} {pin}" for owner, pin in needed if (owner, pin) not in codes]
        if missing:
            raise RuntimeError(f"the dump lacks {', '.join(missing[:6])}")
        wanted = set(codes.values())

        stats = {macro: {"pulses": 0, "accesses": 0, "reads": 0, "writes": 0, "ungated": 0, "missing": 0,
                         "unknown": 0, "clock_edges": 0, "pin_edges": {pin: 0 for pin in COUNTED_PINS},
                         "first_ungated_ps": None} for macro in macros}
        state = {code: "x" for code in wanted}
        core_edges = 0
        pending = {}
        now = None

        # Judge each time step on the values that stood before it
        def settle(stamp):
            nonlocal core_edges
            if begin <= stamp < end:
                clock = codes[("block", "core_clk")]
                core_rose = rises(state[clock], pending.get(clock, [])) > 0
                scan = state[codes[("block", "scan_en")]]
                core_edges += core_rose
                for macro, record in stats.items():
                    clock = codes[(macro, "clk")]
                    enable = state[codes[(macro, "ce_in")]]
                    pulses = rises(state[clock], pending.get(clock, []))
                    record["pulses"] += pulses
                    record["clock_edges"] += edges(state[clock], pending.get(clock, []))
                    if pulses and enable == "0" and scan == "0":
                        record["ungated"] += pulses
                        if record["first_ungated_ps"] is None:
                            record["first_ungated_ps"] = round(stamp * step)
                    if (pulses or core_rose) and (enable not in "01" or scan not in "01"):
                        record["unknown"] += 1
                    if core_rose and enable == "1":
                        record["accesses"] += 1
                        record["writes" if state[codes[(macro, "we_in")]] == "1" else "reads"] += 1
                        if not pulses:
                            record["missing"] += 1
                    for pin in COUNTED_PINS:
                        code = codes[(macro, pin)]
                        record["pin_edges"][pin] += edges(state[code], pending.get(code, []))
            for code, values in pending.items():
                state[code] = values[-1]
            pending.clear()

        for line in handle:
            first = line[0]
            if first == "#":
                stamp = int(line[1:])
                if now is not None and stamp != now:
                    settle(now)
                now = stamp
                if now >= end:
                    break
            elif first in "01xzXZ":
                code = line[1:].strip()
                if code in wanted:
                    pending.setdefault(code, []).append(first.lower())
        if now is not None and now < end:
            settle(now)
        if now is None or now < end:
            raise RuntimeError(f"the dump {dump} ends before the window does")
    return core_edges, stats


# Layout tool

def dump_step_ps(dump):
    header = ""
    with open(dump) as handle:
        for line in handle:
            header += line
            if "$enddefinitions" in line:
                break
    match = re.search(r"\$timescale\s+(\d+)\s*(fs|ps|ns|us)\s+\$end", header)
    if not match:
        raise RuntimeError(f"no time scale in the header of {dump}")
    return int(match.group(1)) * TIME_UNITS[match.group(2)]


def tool_head(args, masters):
    lines = [f"set_thread_count {args.threads}"]
    lines += [f"read_liberty {path}" for path in liberty_files(masters)]
    lines.append(f"read_db {Path(args.odb).resolve()}")

    # Take the built clock trees
    lines.append("set ::clock_tree_built 1")
    lines.append(f"read_sdc {SDC}")
    return lines


def extract(args, work, masters):
    if args.spef:
        return Path(args.spef).resolve()
    spef = work / "extracted.spef"
    spef.unlink(missing_ok=True)
    rules = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "rcx_patterns.rules"
    lines = tool_head(args, masters)
    lines.append(f"extract_parasitics -ext_model_file {rules}")
    lines.append(f"write_spef {spef}")
    script = work / "extract.tcl"
    script.write_text("\n".join(lines) + "\n")
    template = command_template(args.pnr_command, "POWER_PNR", ["script"])
    run_logged(template.format(script=shlex.quote(str(script))), work, "extract.log", args.timeout,
               lambda line: line.startswith(("[ERROR", "Error")))
    if not spef.is_file() or spef.stat().st_size == 0:
        raise RuntimeError(f"the extraction wrote no {spef}")
    return spef


def report_power(args, work, name, window, spef, masters, macros):
    dump = window["dump"]
    step = dump_step_ps(dump)
    begin = round(window["begin_ps"] / step)
    end = round(window["end_ps"] / step)
    result = work / f"{name}_power.json"
    instances = work / f"{name}_instances.txt"
    cells = work / f"{name}_cells.tsv"
    for path in (result, instances, cells):
        path.unlink(missing_ok=True)
    scope = "/".join(WINDOWS[name]["scope"])
    lines = tool_head(args, masters)
    lines.append(f"read_spef {spef}")
    lines.append("report_parasitic_annotation")

    # Annotate the window and report the groups and each macro
    lines.append(f"read_vcd -scope {scope} -begin_time {begin} -end_time {end} {dump}")
    lines.append("report_activity_annotation")
    lines.append(f"report_power -digits 6 -format json > {result}")
    lines.append("report_power -digits 4")
    lines.append(f"report_power -digits 8 -instances [get_cells *] > {instances}")

    # Note the facts that place each cell in its class
    lines.append(f"source {CELLS_TCL}")
    lines.append(f"write_power_cells {cells} {args.hold_prefix} {MACRO_CLOCK_PIN} {GATE_CLOCK_PIN}")
    script = work / f"{name}_power.tcl"
    script.write_text("\n".join(lines) + "\n")
    template = command_template(args.pnr_command, "POWER_PNR", ["script"])
    output = run_logged(template.format(script=shlex.quote(str(script))), work, f"{name}_power.log",
                        args.timeout, lambda line: line.startswith(("[ERROR", "Error")))
    check_annotation(output)
    return read_groups(result), read_instances(instances, macros), read_cells(cells)


def check_annotation(lines):
    counts = {}
    for line in lines:
        match = re.match(r"^(vcd|unannotated)\s+(\d+)\s*$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if "vcd" not in counts or "unannotated" not in counts:
        raise RuntimeError("the layout tool printed no activity annotation")
    if counts["vcd"] == 0 or counts["unannotated"] > 0:
        raise RuntimeError(f"{counts['unannotated']} pins have no activity from the dump and "
                           f"{counts['vcd']} have one, so the netlist and the layout do not match")
    say(f"{counts['vcd']} pins take their activity from the dump, none is left out")


def read_groups(result):
    try:
        report = json.loads(Path(result).read_text())
        groups = {name.lower(): {kind: float(value) for kind, value in values.items()}
                  for name, values in report.items()}
    except (OSError, json.JSONDecodeError, AttributeError, TypeError, ValueError) as error:
        raise RuntimeError(f"cannot read the power report {result}: {error}")
    for key, _ in GROUPS:
        if set(groups.get(key, {})) < {"internal", "switching", "leakage", "total"}:
            raise RuntimeError(f"the power report has no full {key} group: {sorted(groups)}")
    return groups


def read_instances(path, macros):
    """Power of every cell of the instance report."""
    rows = {}
    number = r"([-+\d.eE]+)"
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*" + r"\s+".join([number] * 4) + r"\s+(\S+)\s*$", line)
        if match:
            rows[plain(match.group(5))] = dict(zip(("internal", "switching", "leakage", "total"),
                                                   (float(value) for value in match.groups()[:4])))
    found = set(rows) & set(macros)
    if found != set(macros):
        raise RuntimeError(f"the instance report {path} gives {len(found)} of the {len(macros)} macros")
    return rows


def read_cells(path):
    facts = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 6 or fields[5] not in ("none", "sram_gate", "sram_tap", "sram_hold"):
            raise RuntimeError(f"{path} line {number} cannot be read: {line!r}")
        name, master, clock, sequential, gate, role = fields
        facts[plain(name)] = {"master": master, "clock": clock == "1", "sequential": sequential == "1",
                              "gate": gate == "1", "role": role}
    if not facts:
        raise RuntimeError(f"{path} lists no cells")
    return facts


# Classes

def cell_class(name, facts, macros, args):
    if name in macros:
        return "macros"
    if name.startswith(args.spare_prefix) and name not in args.used:
        return "spares"
    if FILL.match(facts["master"]):
        return "fill"
    if facts["role"] == "sram_gate":
        return "sram_gates"
    if facts["role"] == "sram_tap":
        return "sram_taps"
    if facts["clock"]:
        return "other_gates" if facts["gate"] else "tree"
    if facts["sequential"]:
        return "registers"
    if re.match(re.escape(args.hold_prefix) + r"\d+$", name):
        return "sram_holds" if facts["role"] == "sram_hold" else "holds"
    return "logic"


def split_classes(rows, facts, macros, args):
    """Power and count of each class, and the faults of the split against the report's groups."""
    kinds = ("internal", "switching", "leakage", "total")
    classes = {key: {"cells": 0, **{kind: 0.0 for kind in kinds}} for key, _ in CLASSES}
    faults = []
    unlisted = sorted(set(rows) - set(facts))
    unreported = sorted(set(facts) - set(rows))
    if unlisted or unreported:
        faults.append(f"{len(unlisted)} reported cells without facts and {len(unreported)} cells without power, "
                      f"such as {(unlisted + unreported)[:3]}")
    classes["spares"]["on_clock"] = 0.0
    for name, cell in facts.items():
        key = cell_class(name, cell, macros, args)
        entry = classes[key]
        entry["cells"] += 1
        for kind in kinds:
            entry[kind] += rows.get(name, {}).get(kind, 0.0)

        # Keep a spare that drives a clock in the clock group's sum, and name it
        if key == "spares" and cell["clock"]:
            entry["on_clock"] += rows.get(name, {}).get("total", 0.0)
            faults.append(f"spare {name} drives a clock")
    return classes, faults


def check_split(name, classes, groups):
    """The classes must add up to the report's total and clock group."""
    faults = []
    pairs = [("total", sum(entry["total"] for entry in classes.values())),
             ("clock", sum(classes[key]["total"] for key in CLOCK_CLASSES) + classes["spares"].get("on_clock", 0.0)),
             ("macro", classes["macros"]["total"])]
    for group, value in pairs:
        reported = groups[group]["total"]
        if abs(value - reported) > max(SPLIT_TOLERANCE * reported, SPLIT_FLOOR_W):
            faults.append((group, f"{name}: the classes give {1e3 * value:.6f} mW for the {group} group, "
                                  f"the report {1e3 * reported:.6f} mW"))
    return faults


# Checks

def pulse_faults(name, macro, record):
    """Faults of a macro's clock against its ce_in, scan_en and expected accesses."""
    faults = []
    if record["ungated"]:
        faults.append(f"{record['ungated']} pulses with ce_in and scan_en low, first at {record['first_ungated_ps']} ps")
    if record["missing"]:
        faults.append(f"{record['missing']} accesses without a pulse")
    if name == "workload":
        reads, writes = expected_accesses(macro)
        if (record["reads"], record["writes"]) != (reads, writes):
            faults.append(f"{record['reads']} reads and {record['writes']} writes, {reads} and {writes} expected")
        if record["pulses"] != reads + writes:
            faults.append(f"{record['pulses']} pulses, {reads + writes} expected")
    elif record["pulses"]:
        faults.append(f"{record['pulses']} pulses in the idle window")
    return faults


def check_edges(name, window, core_edges):
    if core_edges != window["cycles"]:
        raise RuntimeError(f"{core_edges} core_clk edges in the {name} window, the bench gave {window['cycles']}")


def judge_window(name, window, core_edges, stats, energies, macros, instances):
    """Pulse faults of each macro, and its reported power against the pulses and the expected counts."""
    check_edges(name, window, core_edges)
    results = {}
    seconds = (window["end_ps"] - window["begin_ps"]) * 1e-12
    for macro, record in stats.items():
        energy = energies[macros[macro]]
        entry = dict(record)
        entry["expected_pulses"] = sum(expected_accesses(macro)) if name == "workload" else 0
        gating = pulse_faults(name, macro, record)
        model = []
        if record["unknown"]:
            model.append(f"{record['unknown']} edges with an unknown ce_in, scan_en or clock")

        # Internal power from the counted edges, against the report
        counted_w = record["clock_edges"] * energy["clock_pj"] * 1e-12 / seconds
        counted_w += sum(edges * energy["pin_pj"][pin] * 1e-12 for pin, edges in record["pin_edges"].items()) / seconds
        reported = instances[macro]
        if abs(reported["internal"] - counted_w) > max(MODEL_TOLERANCE * counted_w, MODEL_FLOOR_W):
            model.append(f"reported internal power {1e3 * reported['internal']:.6f} mW, "
                         f"{1e3 * counted_w:.6f} mW from the dump's edges, "
                         f"{1e9 * (reported['internal'] - counted_w):+.1f} nW apart")
        if abs(reported["leakage"] - energy["leakage_w"]) > 1e-9:
            model.append(f"leakage {1e6 * reported['leakage']:.2f} uW, {1e6 * energy['leakage_w']:.2f} uW in the Liberty")

        # Total power of the macro against the expected pulses and leakage
        expected_w = entry["expected_pulses"] * 2 * energy["clock_pj"] * 1e-12 / seconds + energy["leakage_w"]
        if not expected_w <= reported["total"] <= expected_w + BAND_ABOVE_W:
            gating.append(f"macro power {1e3 * reported['total']:.4f} mW outside "
                          f"{1e3 * expected_w:.4f} to {1e3 * (expected_w + BAND_ABOVE_W):.4f} mW")
        entry.update(counted_internal_w=counted_w, reported=reported, expected_w=expected_w,
                     gating_faults=gating, model_faults=model)
        results[macro] = entry
    return results


# Report

def table(summary):
    lines = []
    for name in ("workload", "idle"):
        window = summary["windows"][name]
        groups = window["groups"]
        total = groups["total"]["total"]
        lines.append(f"{name} window: {window['begin_ps']} to {window['end_ps']} ps, {window['cycles']} core cycles")
        lines.append(f"  {'group':14s} {'mW':>9s} {'share':>7s}  meaning")
        for key, meaning in GROUPS:
            value = groups[key]["total"]
            lines.append(f"  {key:14s} {1e3 * value:9.3f} {100.0 * value / total:6.1f}%  {meaning}")
        lines.append(f"  {'class':14s} {'mW':>9s} {'share':>7s} {'cells':>7s} {'uW/cell':>9s}  meaning")
        for key, meaning in CLASSES:
            entry = window["classes"][key]
            mean = f"{1e6 * entry['total'] / entry['cells']:9.3f}" if entry["cells"] else f"{'-':>9s}"
            lines.append(f"  {key:14s} {1e3 * entry['total']:9.3f} {100.0 * entry['total'] / total:6.1f}% "
                         f"{entry['cells']:7d} {mean}  {meaning}")
        lines.append(f"  {'macro':46s} {'pulses':>6s} {'expect':>6s} {'reads':>5s} {'writes':>6s} "
                     f"{'ungated':>7s} {'missing':>7s} {'mW':>7s} {'band mW':>15s}")
        for macro, entry in sorted(window["macros"].items()):
            band = f"{1e3 * entry['expected_w']:.3f}-{1e3 * (entry['expected_w'] + BAND_ABOVE_W):.3f}"
            lines.append(f"  {macro:46s} {entry['pulses']:6d} {entry['expected_pulses']:6d} {entry['reads']:5d} "
                         f"{entry['writes']:6d} {entry['ungated']:7d} {entry['missing']:7d} "
                         f"{1e3 * entry['reported']['total']:7.3f} {band:>15s}")
        lines.append("")
    return lines


def summarize(args, windows, energies):
    summary = {"netlist": str(Path(args.netlist).resolve()), "odb": str(Path(args.odb).resolve()),
               "mode": args.mode, "corner": "typical libraries, extracted wires",
               "liberty": {master: {key: value for key, value in energy.items()} for master, energy in energies.items()},
               "windows": windows}
    gating = [f"{name} {macro}: {fault}" for name, window in windows.items()
              for macro, entry in sorted(window["macros"].items()) for fault in entry["gating_faults"]]
    model = [f"{name} {macro}: {fault}" for name, window in windows.items()
             for macro, entry in sorted(window["macros"].items()) for fault in entry["model_faults"]]
    model += [fault for window in windows.values() for fault in window.get("split_faults", [])]
    summary["gating_faults"] = gating
    summary["model_faults"] = model
    return summary


def compare(summary, reference_path):
    """Saving of each window against a run of the layout before the gating."""
    reference = json.loads(Path(reference_path).read_text())
    faults = []
    lines = []
    savings = {}
    for name, least in (("workload", SAVING_WORKLOAD_W), ("idle", SAVING_IDLE_W)):
        before = reference["windows"][name]["groups"]["total"]["total"]
        after = summary["windows"][name]["groups"]["total"]["total"]
        savings[name] = {"reference_w": before, "this_w": after, "saving_w": before - after, "least_w": least}
        lines.append(f"{name} total: {1e3 * before:.3f} mW in {reference_path}, {1e3 * after:.3f} mW here, "
                     f"saving {1e3 * (before - after):.3f} mW (at least {1e3 * least:.1f} mW)")
        if before - after < least:
            faults.append(f"{name} saving {1e3 * (before - after):.3f} mW, at least {1e3 * least:.1f} mW")
    summary["savings"] = savings
    summary["reference"] = str(Path(reference_path).resolve())
    return faults, lines


def check_bounds(summary, bounds_path):
    """Each class at most its bound, and each bounded total below its limit."""
    bounds = json.loads(Path(bounds_path).read_text())
    faults = []
    lines = []
    for name, window in bounds.get("windows", {}).items():
        if name not in summary["windows"]:
            raise RuntimeError(f"{bounds_path} bounds a window {name} that the run does not have")
        classes = summary["windows"][name]["classes"]
        total = summary["windows"][name]["groups"]["total"]["total"]
        for key, bound in window.get("classes_w", {}).items():
            if key not in classes:
                raise RuntimeError(f"{bounds_path} bounds a class {key} that the run does not have")
            value = classes[key]["total"]
            lines.append(f"{name} {key}: {1e3 * value:.4f} mW, bound {1e3 * bound:.4f} mW")
            if value > bound:
                faults.append((name, key, f"{name} {key} {1e3 * value:.4f} mW above its bound of {1e3 * bound:.4f} mW"))
        if "total_within_w" in window:
            target, tolerance = window["total_within_w"]
            lines.append(f"{name} total: {1e3 * total:.4f} mW, target {1e3 * target:.3f} +- {1e3 * tolerance:.3f} mW")
            if abs(total - target) > tolerance:
                faults.append((name, "total", f"{name} total {1e3 * total:.4f} mW, {1e3 * (total - target):+.4f} mW "
                                              f"from its target of {1e3 * target:.3f} mW (within {1e3 * tolerance:.3f})"))
        if "total_below_w" in window:
            limit = window["total_below_w"]
            lines.append(f"{name} total: {1e3 * total:.4f} mW, limit below {1e3 * limit:.4f} mW")
            if total >= limit:
                faults.append((name, "total", f"{name} total {1e3 * total:.4f} mW, not below {1e3 * limit:.4f} mW"))
    if not lines:
        raise RuntimeError(f"{bounds_path} bounds nothing")
    summary["bounds"] = str(Path(bounds_path).resolve())
    return faults, lines


# Self-test of the checks on a fixture of a passing run

def fixture_faults(fixture, energies, bounds_path):
    """The checks that fail on a fixture, as (check, window, subject), with their messages."""
    caught = set()
    messages = []
    summary = {"windows": {}}
    for name, window in fixture["windows"].items():
        macros = {macro: entry["master"] for macro, entry in window["macros"].items()}
        stats = {macro: {key: value for key, value in entry.items() if key not in ("master", "reported")}
                 for macro, entry in window["macros"].items()}
        instances = {macro: entry["reported"] for macro, entry in window["macros"].items()}
        results = judge_window(name, window, window["core_edges"], stats, energies, macros, instances)
        for macro, entry in sorted(results.items()):
            for fault in entry["gating_faults"]:
                caught.add(("band" if fault.startswith("macro power") else "pulses", name, macro))
                messages.append(f"{name} {macro}: {fault}")
            for fault in entry["model_faults"]:
                caught.add(("report", name, macro))
                messages.append(f"{name} {macro}: {fault}")
        for group, fault in check_split(name, window["classes"], window["groups"]):
            caught.add(("split", name, group))
            messages.append(fault)
        summary["windows"][name] = {"classes": window["classes"], "groups": window["groups"]}
    if bounds_path:
        faults, _ = check_bounds(summary, bounds_path)
        for name, subject, fault in faults:
            caught.add(("bounds", name, subject))
            messages.append(fault)
    return caught, messages


def move_class(window, key, watts):
    window["classes"][key]["total"] += watts
    window["groups"]["total"]["total"] += watts
    if key in CLOCK_CLASSES:
        window["groups"]["clock"]["total"] += watts


def check_selftest(args):
    """Each check must fail on its doctored copy of the fixture, and on nothing else."""
    fixture = json.loads(Path(args.check_selftest).read_text())
    masters = {entry["master"] for window in fixture["windows"].values() for entry in window["macros"].values()}
    energies = {master: macro_energies(liberty_folder() / f"{master}.lib") for master in masters}
    workload = "workload"
    first, second = sorted(fixture["windows"][workload]["macros"])[:2]
    seconds = lambda window: (window["end_ps"] - window["begin_ps"]) * 1e-12

    def band_high(copy):
        window = copy["windows"][workload]
        entry = window["macros"][first]
        energy = energies[entry["master"]]
        top = (entry["pulses"] * 2 * energy["clock_pj"] * 1e-12 / seconds(window) + energy["leakage_w"]
               + BAND_ABOVE_W)
        entry["reported"]["total"] = top + 1e-6

    def band_low(copy):
        entry = copy["windows"]["idle"]["macros"][second]
        entry["reported"]["total"] = energies[entry["master"]]["leakage_w"] - 1e-6

    def pulse_short(copy):
        entry = copy["windows"][workload]["macros"][first]
        entry["pulses"] -= 1
        entry["clock_edges"] -= 2

    def toggle_added(copy):
        window = copy["windows"][workload]
        entry = window["macros"][second]
        entry["reported"]["internal"] += energies[entry["master"]]["pin_pj"]["ce_in"] * 1e-12 / seconds(window)

    def cell_dropped(copy):
        copy["windows"][workload]["classes"]["tree"]["total"] -= 10e-6

    # Bring the hold buffers to their 2.1 bounds, as a layout within every bound
    def within_bounds(copy):
        window = copy["windows"][workload]
        limits = json.loads(Path(args.bounds).read_text())["windows"][workload]["classes_w"]
        for key in ("sram_holds", "holds"):
            move_class(window, key, limits[key] - window["classes"][key]["total"])

    def total_over(copy):
        within_bounds(copy)
        move_class(copy["windows"][workload], "logic", 0.2e-3)

    def tree_over(copy):
        within_bounds(copy)
        window = copy["windows"][workload]
        limits = json.loads(Path(args.bounds).read_text())["windows"][workload]["classes_w"]
        move_class(window, "tree", limits["tree"] + 1e-6 - window["classes"]["tree"]["total"])

    cases = [
        ("clean fixture", None, False, set()),
        ("one macro above its band", band_high, False, {("band", workload, first)}),
        ("one idle macro below its band", band_low, False, {("band", "idle", second)}),
        ("one pulse fewer counted", pulse_short, False, {("pulses", workload, first), ("report", workload, first)}),
        ("one ce_in toggle more reported", toggle_added, False, {("report", workload, second)}),
        ("a tree cell left out of the classes", cell_dropped, False,
         {("split", workload, "total"), ("split", workload, "clock")}),
        ("hold buffers at their 2.1 bounds", within_bounds, True, set()),
        ("0.2 mW more logic, every class in bounds", total_over, True, {("bounds", workload, "total")}),
        ("tree above its bound", tree_over, True, {("bounds", workload, "tree"), ("bounds", workload, "total")}),
    ]
    passed = True
    for label, change, bounded, expected in cases:
        copy = json.loads(json.dumps(fixture))
        if change:
            change(copy)
        caught, messages = fixture_faults(copy, energies, args.bounds if bounded else None)
        for message in messages:
            say(f"check self-test, {label}: {message}")
        verdict = "as expected" if caught == expected else f"expected {sorted(expected)}"
        say(f"check self-test, {label}: {len(caught)} checks failed, {verdict}")
        passed &= caught == expected

    # A spare clock gate hung on a clock, in a split of three cells
    rows = {name: {"internal": watts, "switching": 0.0, "leakage": 0.0, "total": watts}
            for name, watts in ((args.spare_prefix + "island_0", 1e-6), ("clkbuf_0", 2e-6), ("hold_0", 1e-7))}
    facts = {args.spare_prefix + "island_0": {"master": "ICGx1", "clock": True, "sequential": True, "gate": True,
                                              "role": "none"},
             "clkbuf_0": {"master": "BUFx4", "clock": True, "sequential": False, "gate": False, "role": "none"},
             "hold_0": {"master": "HB1xp67", "clock": False, "sequential": False, "gate": False, "role": "none"}}
    listed = args.used
    args.used = set()
    _, faults = split_classes(rows, facts, {}, args)
    for fault in faults:
        say(f"check self-test, a spare on a clock: {fault}")
    say(f"check self-test, a spare on a clock: {len(faults)} faults, "
        f"{'as expected' if len(faults) == 1 else 'expected 1'}")
    passed &= len(faults) == 1

    # The same gate listed as used is one of the design's clock gates
    args.used = {args.spare_prefix + "island_0"}
    classes, faults = split_classes(rows, facts, {}, args)
    found = classes["other_gates"]["cells"] == 1 and classes["spares"]["cells"] == 0
    say(f"check self-test, a used spare on a clock: {len(faults)} faults, counted with the other clock gates: "
        f"{'yes' if found else 'no'}, {'as expected' if found and not faults else 'expected no fault'}")
    passed &= found and not faults
    args.used = listed

    # A workload total off the target of a band
    for label, offset, expected in (("a total at its target", 0.0, set()),
                                    ("a total 0.15 mW above its target", 0.15e-3, {("bounds", workload, "total")}),
                                    ("a total 0.15 mW below its target", -0.15e-3, {("bounds", workload, "total")})):
        copy = json.loads(json.dumps(fixture))
        within_bounds(copy)
        window = copy["windows"][workload]
        target = window["groups"]["total"]["total"] - 0.5e-3
        move_class(window, "logic", -0.5e-3 + offset)
        bounds = json.loads(Path(args.bounds).read_text())
        bounds["windows"][workload].pop("total_below_w", None)
        bounds["windows"][workload]["total_within_w"] = [target, 0.1e-3]
        with tempfile.TemporaryDirectory(prefix="power_band_") as folder:
            band = Path(folder) / "bounds.json"
            band.write_text(json.dumps(bounds))
            caught, messages = fixture_faults(copy, energies, band)
        for message in messages:
            say(f"check self-test, {label}: {message}")
        verdict = "as expected" if caught == expected else f"expected {sorted(expected)}"
        say(f"check self-test, {label}: {len(caught)} checks failed, {verdict}")
        passed &= caught == expected
    return passed


def run(args, out):
    work = out / "work"
    work.mkdir(parents=True, exist_ok=True)
    text = Path(args.netlist).read_text()
    macros = netlist_macros(text)
    masters = sorted(set(macros.values()))
    energies = {master: macro_energies(liberty_folder() / f"{master}.lib") for master in masters}
    for master, energy in energies.items():
        say(f"{master}: {energy['clock_pj']} pJ per clock edge (line {energy['clock_line']}), "
            f"leakage {1e6 * energy['leakage_w']:.1f} uW (line {energy['leakage_line']})")

    # Simulate the netlist with RVT names, the kit's cell models and the macro models
    if args.selftest:
        text = tie_gate_pin(text, SELFTEST_MACRO, "ENA", "1'b1")
    source = work / "netlist_source.v"
    source.write_text(text)
    netlist = kit_cells.regular_vt_copy(source, work / "netlist_rvt.v")
    macro_models = [ROOT / "models" / f"{master}.sv" for master in masters]
    windows = {name: simulate(args, work, name, netlist, macro_models) for name in WINDOWS}
    workload = windows["workload"]
    if not args.selftest:
        if not workload["bench_pass"]:
            raise RuntimeError("the bench did not pass its workload run on this netlist")
        if workload["cycles_per_pixel"] is None:
            raise RuntimeError("the bench printed no cycles_per_pixel figure")
        say(f"bench passed, {workload['cycles_per_pixel']} cycles per pixel")

    # Count pulses and accesses in each window
    counts = {}
    for name, window in windows.items():
        say(f"reading the {name} dump, {window['dump'].stat().st_size / 1e6:.0f} MB")
        start = time.time()
        counts[name] = scan_dump(window["dump"], WINDOWS[name]["scope"], macros, window["begin_ps"], window["end_ps"])
        say(f"{name} dump read in {time.time() - start:.0f} s, {counts[name][0]} core_clk edges in the window")

    if args.selftest:
        results = {}
        for name, (core_edges, stats) in counts.items():
            check_edges(name, windows[name], core_edges)
            results[name] = {macro: pulse_faults(name, macro, record) for macro, record in stats.items()}
        if not args.keep_dumps:
            for window in windows.values():
                window["dump"].unlink(missing_ok=True)
        return results

    # Report the power of each window on the extracted layout
    spef = extract(args, work, masters)
    for name, window in windows.items():
        groups, instances, facts = report_power(args, work, name, window, spef, masters, macros)
        window["groups"] = groups
        window["core_edges"] = counts[name][0]
        window["macros"] = judge_window(name, window, *counts[name], energies, macros, instances)
        for macro, entry in window["macros"].items():
            entry["master"] = macros[macro]
        classes, faults = split_classes(instances, facts, macros, args)
        window["classes"] = classes
        window["split_faults"] = faults + [fault for _, fault in check_split(name, classes, groups)]
        dump = window.pop("dump")
        if args.keep_dumps:
            window["dump"] = str(dump)
        else:
            dump.unlink(missing_ok=True)
    return summarize(args, windows, energies)


def main():
    parser = argparse.ArgumentParser(description="Power of the workload's steady state and of an idle stretch "
                                     "of a gate-level netlist, with checks of the macro clocks")
    parser.add_argument("--netlist", help="final netlist of the layout")
    parser.add_argument("--odb", help="final database of the layout, read only")
    parser.add_argument("--spef", help="parasitics of the layout; by default they are extracted")
    parser.add_argument("--out", help="folder of the results")
    parser.add_argument("--mode", choices=["judge", "measure"], default="judge",
                        help="judge the macro clock gating, or measure the power alone (a layout without the gates)")
    parser.add_argument("--reference", help="power_run.json of the layout before the gating, for the saving")
    parser.add_argument("--selftest", action="store_true",
                        help=f"tie the clock gate enable of {SELFTEST_MACRO} high in a copy; its checks must fail")
    parser.add_argument("--bounds", help="bounds of the classes and totals, judged with the gating")
    parser.add_argument("--check-selftest", metavar="FIXTURE",
                        help="run the band, report, split and bound checks on doctored copies of a fixture")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--used-spares", help="spares that a metal-only change put to use, one "
                        "'instance master island use' line each; they count in the class of what they do")
    parser.add_argument("--hold-prefix", default="hold", help="name prefix of the hold buffers")
    parser.add_argument("--keep-dumps", action="store_true", help="keep the value change dumps")
    parser.add_argument("--sim-command", help="simulator command with {files} and {top}; default $POWER_SIM")
    parser.add_argument("--pnr-command", help="layout tool command with {script}; default $POWER_PNR")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool run")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("NUM_THREADS", "4")),
                        help="threads of the layout tool; the simulator takes its own from its command")
    args = parser.parse_args()
    args.used = set()

    if args.check_selftest:
        try:
            if not args.bounds:
                raise RuntimeError("the check self-test needs --bounds")
            passed = check_selftest(args)
        except (OSError, RuntimeError, ValueError, KeyError, json.JSONDecodeError) as error:
            say(f"cannot run: {type(error).__name__}: {error}")
            print("SELFTEST FAIL: the check self-test did not finish, which catches nothing")
            return 1
        print("SELFTEST PASS: every doctored fixture failed its own checks and no other, the clean one passed"
              if passed else "SELFTEST FAIL: a check missed its doctored fixture or failed a good one")
        return 0 if passed else 1
    for option in ("netlist", "odb", "out"):
        if not getattr(args, option):
            parser.error(f"--{option} is needed")

    out = Path(args.out).resolve() / ("selftest" if args.selftest else "")
    out.mkdir(parents=True, exist_ok=True)
    try:
        for path in [args.netlist, args.odb] + [path for path in (args.spef, args.reference, args.bounds) if path]:
            if not Path(path).is_file():
                raise RuntimeError(f"no file {path}")
        say(f"netlist {args.netlist}, layout {args.odb}, results in {out}")

        # Hold the list of used spares to the netlist before anything runs
        listed = used_spares.read_list(args.used_spares, args.spare_prefix)
        masters, nets = used_spares.from_verilog(Path(args.netlist).read_text())
        used, faults = used_spares.judge(listed, masters, nets, args.spare_prefix, args.netlist, speak=say)
        for fault in faults:
            say(f"used spares: {fault}")
        if faults:
            raise RuntimeError(f"{len(faults)} faults of the used spares against the netlist")
        args.used = set(used)
        mode = ("mode: judge, the macro clock checks decide the verdict" if args.mode == "judge" else
                "mode: measure, the macro clock checks are shown and not judged")
        if args.selftest:
            results = run(args, out)
        else:
            say(mode)
            summary = run(args, out)

            # Compare with the layout before the gating, and with the bounds of the classes
            saving_faults, saving_lines = compare(summary, args.reference) if args.reference else ([], [])
            if args.bounds:
                bound_faults, bound_lines = check_bounds(summary, args.bounds)
                saving_faults += [fault for _, _, fault in bound_faults]
                saving_lines += bound_lines
    except (OSError, RuntimeError, ValueError, KeyError, json.JSONDecodeError) as error:
        say(f"cannot run: {type(error).__name__}: {error}")
        print("POWER RUN FAIL")
        if args.selftest:
            print("SELFTEST FAIL: the run did not finish, which catches nothing")
        return 1

    if args.selftest:
        failed = {(name, macro) for name, window in results.items() for macro, faults in window.items() if faults}
        for name, window in results.items():
            for macro, faults in sorted(window.items()):
                say(f"self-test {name} {macro}: {'; '.join(faults) if faults else 'pass'}")
        expected = {(name, SELFTEST_MACRO) for name in WINDOWS}
        print(f"POWER RUN FAIL (bad input, {len(failed)} macro windows failed)")
        caught = failed == expected
        print(f"SELFTEST PASS: {SELFTEST_MACRO} fails in both windows, the other macros pass" if caught
              else f"SELFTEST FAIL: failed {sorted(failed)}, expected {sorted(expected)}")
        return 0 if caught else 1

    lines = [mode, ""] + table(summary) + saving_lines
    for line in lines:
        print(line)
    for fault in summary["model_faults"]:
        say(f"measurement: {fault}")
    for fault in summary["gating_faults"] + saving_faults:
        say(f"{'gating' if args.mode == 'judge' else 'not judged'}: {fault}")
    if summary["model_faults"]:
        verdict = f"POWER RUN FAIL (measurement: {len(summary['model_faults'])} faults)"
    elif args.mode == "measure":
        count = len({fault.split(':')[0] for fault in summary["gating_faults"]})
        verdict = (f"POWER RUN MEASURED (gating not judged; {count} macro windows would fail its checks)"
                   if count else "POWER RUN MEASURED (gating not judged; its checks would pass)")
    elif summary["gating_faults"] or saving_faults:
        verdict = f"POWER RUN FAIL (gating judged: {len(summary['gating_faults']) + len(saving_faults)} faults)"
    else:
        verdict = "POWER RUN PASS (gating judged)"
    summary["verdict"] = verdict
    (out / "power_run.json").write_text(json.dumps(summary, indent=2) + "\n")
    (out / "power_run.txt").write_text("\n".join(lines + summary["model_faults"] + summary["gating_faults"]
                                                 + saving_faults + [verdict]) + "\n")
    say(f"results in {out / 'power_run.json'} and {out / 'power_run.txt'}")
    print(verdict)
    return 0 if verdict.startswith(("POWER RUN PASS", "POWER RUN MEASURED")) else 1


if __name__ == "__main__":
    sys.exit(main())
