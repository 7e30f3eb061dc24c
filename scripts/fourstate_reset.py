#!/usr/bin/env python3
# Four-state reset check

import argparse
import json
import os
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_cells  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "fourstate" / "frc_fourstate_tb.sv"
BENCH_TOP = "frc_fourstate_tb"
BAD_RESET_SYNC = ROOT / "tests" / "cases" / "bad_inputs" / "frc_reset_sync_held_copy.sv"
CONTROL_OUTPUTS = [
    "fill_tready", "kern_tready", "out_tvalid", "out_tlast", "out_tuser", "axil_awready",
    "axil_wready", "axil_bvalid", "axil_arready", "axil_rvalid", "scan_out",
]


def say(text):
    print(f"fourstate: {text}", flush=True)


def rtl_files(replace=None):
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    if replace:
        files = [replace.get(path.name, path) for path in files]
    models = [ROOT / "models" / f"{macro}.sv" for macro in design["macros"]]
    return files + models + kit_cells.clock_gate_model()


def netlist_files(netlist, work):
    design = json.loads((ROOT / "design.json").read_text())
    copy = kit_cells.regular_vt_copy(netlist, work / "netlist_rvt.v")
    models = [ROOT / "models" / f"{macro}.sv" for macro in design["macros"]]
    return [copy] + kit_cells.model_files() + models


def simulate(template, files, work, timeout):
    missing = [str(path) for path in files if not Path(path).is_file()]
    if missing:
        raise RuntimeError(f"missing sources: {missing}")
    # Write the file list and fill in the command
    file_list = work / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    if "{files}" not in template or "{top}" not in template:
        raise RuntimeError("the simulator command must hold {files} and {top}")
    command = template.format(files=shlex.quote(str(file_list)), top=BENCH_TOP)
    # Run, keeping the samples and echoing the testbench's progress
    say(f"running {command}")
    say(f"log in {work / 'simulation.log'}")
    samples = []
    released = None
    with open(work / "simulation.log", "w") as log:
        process = subprocess.Popen(command, shell=True, cwd=work, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        try:
            for line in process.stdout:
                log.write(line)
                if line.startswith("sample "):
                    samples.append(line.split())
                elif line.startswith("fourstate: "):
                    print(line, end="", flush=True)
                    if "resets released" in line:
                        released = int(line.split(",")[1].split()[0])
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            raise RuntimeError(f"the simulation ran past {timeout} s")
    if status != 0:
        raise RuntimeError(f"the simulator exited with {status}, see {work / 'simulation.log'}")
    return samples, released


def judge(samples, released):
    idle = [sample for sample in samples if sample[1] == "idle"]
    if released is None or len(idle) != released or released == 0:
        say(f"expected {released} idle samples, found {len(idle)}")
        return False
    unknown = {}
    for sample in idle:
        cycle = int(sample[2])
        values = dict(field.split("=", 1) for field in sample[3:])
        absent = [name for name in CONTROL_OUTPUTS if name not in values]
        if absent:
            say(f"the testbench printed no value for {absent}")
            return False
        for name in CONTROL_OUTPUTS:
            if any(bit in "xXzZ" for bit in values[name]):
                unknown.setdefault(name, []).append((cycle, values[name]))
    for name in CONTROL_OUTPUTS:
        if name in unknown:
            cycles = unknown[name]
            say(f"{name:13s} unknown in {len(cycles)} of {len(idle)} cycles after release, "
                f"first in cycle {cycles[0][0]} as {cycles[0][1]}")
        else:
            say(f"{name:13s} known in all {len(idle)} cycles after release")
    return not unknown


def run_check(args, template, work, replace=None):
    work.mkdir(parents=True, exist_ok=True)
    if args.netlist:
        say(f"netlist {args.netlist} with the kit's cell models")
        files = netlist_files(Path(args.netlist).resolve(), work)
    else:
        say("RTL of design.json, macro models and the kit's clock gate model")
        files = rtl_files(replace)
    samples, released = simulate(template, files + [BENCH], work, args.timeout)
    return judge(samples, released)


def main():
    parser = argparse.ArgumentParser(description="No control output is unknown after both resets, in a four-state simulation")
    parser.add_argument("--netlist", help="gate-level netlist in place of the RTL")
    parser.add_argument("--command", help="simulator command with {files} and {top}; "
                        "default $FOURSTATE_SIM for RTL, $FOURSTATE_GATE_SIM for a netlist")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "fourstate"))
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--selftest", action="store_true",
                        help="run the RTL with a reset synchronizer whose copies miss the reset, which must fail")
    args = parser.parse_args()

    variable = "FOURSTATE_GATE_SIM" if args.netlist else "FOURSTATE_SIM"
    template = args.command or os.environ.get(variable, "")
    work = Path(args.work).resolve() / ("selftest" if args.selftest else "netlist" if args.netlist else "rtl")
    try:
        if not template.strip():
            raise RuntimeError(f"no simulator command: set {variable} (tools/tools.mk) or pass --command")
        if args.selftest:
            if args.netlist:
                raise RuntimeError("--selftest runs on the RTL only")
            say(f"self-test with {BAD_RESET_SYNC.relative_to(ROOT)} in place of rtl/frc_reset_sync.sv")
            passed = run_check(args, template, work, {"frc_reset_sync.sv": BAD_RESET_SYNC})
            print("FOURSTATE FAIL (bad input)" if not passed else "FOURSTATE PASS (bad input)")
            caught = not passed
            print("SELFTEST PASS: the bad reset synchronizer leaves control outputs unknown" if caught
                  else "SELFTEST FAIL: the bad reset synchronizer was not caught")
            return 0 if caught else 1
        passed = run_check(args, template, work)
    except (OSError, RuntimeError, ValueError, KeyError, json.JSONDecodeError) as error:
        say(f"cannot run: {error}")
        print("FOURSTATE FAIL")
        if args.selftest:
            print("SELFTEST FAIL: the check did not run, which catches nothing")
        return 1
    print("FOURSTATE PASS" if passed else "FOURSTATE FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
