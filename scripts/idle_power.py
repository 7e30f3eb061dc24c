#!/usr/bin/env python3
# Idle power of a gate-level netlist

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_cells  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "idle_power" / "frc_idle_power_tb.sv"
BENCH_TOP = "frc_idle_power_tb"
SDC = ROOT / "constraints" / "frc_sampler.func.sdc"
CELL_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVORS = ["RVT", "LVT", "SLVT"]
MACROS = ["fakeram7_256x256", "fakeram7_64x256"]
WINDOW = re.compile(r"idle_power: window (\d+) ps to (\d+) ps")
TIME_UNITS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}


def say(text):
    print(f"idle_power: {text}", flush=True)


def command_template(option, variable, fields):
    template = option or os.environ.get(variable, "")
    if not template.strip():
        raise RuntimeError(f"no command: set {variable} (tools/tools.mk) or pass its option")
    for field in fields:
        if "{" + field + "}" not in template:
            raise RuntimeError(f"the command in {variable} must hold {{{field}}}")
    return template


def run_logged(command, work, log_name, timeout, echo):
    say(f"running {command}")
    say(f"log in {work / log_name}")
    lines = []
    with open(work / log_name, "w") as log:
        process = subprocess.Popen(command, shell=True, cwd=work, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        try:
            for line in process.stdout:
                log.write(line)
                lines.append(line)
                if echo(line):
                    print(line, end="", flush=True)
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            raise RuntimeError(f"{log_name} ran past {timeout} s")
    if status != 0:
        tail = "".join(lines[-10:])
        raise RuntimeError(f"exit {status}, see {work / log_name}:\n{tail}")
    return lines


def simulate(args, work):
    template = command_template(args.sim_command, "IDLE_POWER_SIM", ["files", "top"])
    design = json.loads((ROOT / "design.json").read_text())

    # List the netlist with RVT names, the kit's cell models, the macro models and the testbench
    netlist = kit_cells.regular_vt_copy(Path(args.netlist).resolve(), work / "netlist_rvt.v")
    models = [ROOT / "models" / f"{macro}.sv" for macro in design["macros"]]
    files = [netlist] + kit_cells.model_files() + models + [BENCH]
    missing = [str(path) for path in files if not Path(path).is_file()]
    if missing:
        raise RuntimeError(f"missing sources: {missing}")
    file_list = work / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))

    # Simulate and read the window from the testbench
    dump = work / "idle.vcd"
    dump.unlink(missing_ok=True)
    command = template.format(files=shlex.quote(str(file_list)), top=BENCH_TOP)
    command += f" +vcd={shlex.quote(str(dump))} +cycles={args.cycles}"
    lines = run_logged(command, work, "simulation.log", args.timeout,
                       lambda line: line.startswith("idle_power: "))
    windows = [WINDOW.search(line) for line in lines]
    windows = [match for match in windows if match]
    if len(windows) != 1:
        raise RuntimeError(f"the testbench printed {len(windows)} windows, expected one")
    if not dump.is_file() or dump.stat().st_size == 0:
        raise RuntimeError(f"the simulation wrote no dump at {dump}")
    begin, end = (int(value) for value in windows[0].groups())
    if end <= begin:
        raise RuntimeError(f"empty window {begin} to {end} ps")
    return dump, begin, end


def dump_step_ps(dump):
    """Read the dump's time step in ps from its header."""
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


def liberty_files():
    folder = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    for flavor in FLAVORS:
        for group in CELL_GROUPS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{flavor}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise RuntimeError(f"{len(found)} TT libraries for {group} {flavor} in {folder}")
            files += found
    # Read the macros last, because the first library sets the units of the constraints
    files += [folder / f"{macro}.lib" for macro in MACROS]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise RuntimeError(f"missing libraries: {missing}")
    return files


def power_script(args, dump, begin_step, end_step, result):
    lines = [f"read_liberty {path}" for path in liberty_files()]
    lines.append(f"read_db {Path(args.odb).resolve()}")

    # Take the built clock trees where the layout has them
    lines.append(f"set ::clock_tree_built {1 if args.clock_tree else 0}")
    lines.append(f"read_sdc {SDC}")
    platform = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7"
    if args.spef:
        lines.append(f"read_spef {Path(args.spef).resolve()}")
    elif args.extract:
        spef = dump.parent / "extracted.spef"
        lines.append(f"extract_parasitics -ext_model_file {platform / 'rcx_patterns.rules'}")
        lines.append(f"write_spef {spef}")
        lines.append(f"read_spef {spef}")
    else:
        lines.append(f"source {platform / 'setRC.tcl'}")
        lines.append("estimate_parasitics -placement")
    lines.append("report_parasitic_annotation")

    # Annotate the idle window and report
    lines.append(f"read_vcd -scope {BENCH_TOP}/dut -begin_time {begin_step} -end_time {end_step} {dump}")
    lines.append("report_activity_annotation")
    lines.append(f"report_power -digits 4 -format json > {result}")
    lines.append("report_power -digits 4")
    script = dump.parent / "power.tcl"
    script.write_text("\n".join(lines) + "\n")
    return script


def read_power(result):
    """Take the total of each group from the json power report, in watts."""
    try:
        report = json.loads(Path(result).read_text())
        groups = {name.lower(): float(values["total"]) for name, values in report.items()}
    except (OSError, json.JSONDecodeError, AttributeError, KeyError, TypeError, ValueError) as error:
        raise RuntimeError(f"cannot read the power report {result}: {error}")
    for name in ("sequential", "combinational", "clock", "macro", "total"):
        if name not in groups:
            raise RuntimeError(f"the power report has no {name} group: {sorted(groups)}")
    return groups


def measure(args, work):
    dump, begin, end = simulate(args, work)
    step = dump_step_ps(dump)
    begin_step = round(begin / step)
    end_step = round(end / step)
    say(f"window {begin} to {end} ps, dump steps {begin_step} to {end_step}")

    template = command_template(args.pnr_command, "IDLE_POWER_PNR", ["script"])
    result = work / "power.json"
    result.unlink(missing_ok=True)
    script = power_script(args, dump, begin_step, end_step, result)
    lines = run_logged(template.format(script=shlex.quote(str(script))), work, "power.log", args.timeout,
                       lambda line: "annotated" in line.lower() or line.startswith(("[ERROR", "Error")))
    check_annotation(lines)
    return read_power(result)


def check_annotation(lines):
    """Stop unless the dump gave an activity to every pin of the layout."""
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


def main():
    parser = argparse.ArgumentParser(description="Power of an idle stretch of a gate-level netlist")
    parser.add_argument("--netlist", required=True, help="gate-level netlist of the layout")
    parser.add_argument("--odb", required=True, help="layout database of that netlist, read only")
    parser.add_argument("--spef", help="parasitics of the layout; without them the placement gives estimates")
    parser.add_argument("--extract", action="store_true", help="extract the parasitics of a routed layout")
    parser.add_argument("--clock-tree", action="store_true", help="the layout has its clock trees")
    parser.add_argument("--cycles", type=int, default=256, help="core_clk cycles in the idle window")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "idle_power"))
    parser.add_argument("--sim-command", help="simulator command with {files} and {top}; default $IDLE_POWER_SIM")
    parser.add_argument("--pnr-command", help="layout tool command with {script}; default $IDLE_POWER_PNR")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        for path in [args.netlist, args.odb] + ([args.spef] if args.spef else []):
            if not Path(path).is_file():
                raise RuntimeError(f"no file {path}")
        if args.cycles < 16:
            raise RuntimeError("the window needs at least 16 cycles")
        say(f"netlist {args.netlist}, layout {args.odb}, work in {work}")
        groups = measure(args, work)
    except (OSError, RuntimeError, ValueError, KeyError) as error:
        say(f"cannot measure: {error}")
        print("IDLE POWER FAIL")
        return 1
    total = groups["total"]
    if total <= 0.0:
        say(f"total power {total} W is no measurement")
        print("IDLE POWER FAIL")
        return 1
    print(f"{'group':15s} {'mW':>9s} {'share':>7s}")
    for name in ("clock", "sequential", "combinational", "macro", "total"):
        print(f"{name:15s} {1e3 * groups[name]:9.3f} {100.0 * groups[name] / total:6.1f}%")
    print(f"IDLE POWER {1e3 * total:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
