#!/usr/bin/env python3
# Testbench runs in the project's simulator

import argparse
import json
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_cells  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent


def say(text):
    print(f"bench_sim: {text}", flush=True)


def source_files(design, models):
    files = [models / f"{macro}.sv" for macro in design["macros"]]
    files += [Path(name) for name in design["files"]]
    files += kit_cells.clock_gate_model()
    files += [Path(name) for name in design["bench"]["files"]]
    missing = [str(path) for path in files if not (ROOT / path).is_file()]
    if missing:
        raise RuntimeError(f"missing sources: {missing}")
    return files


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# A run passes on exit 0 with BENCH PASS as its last line and no BENCH FAIL before it
def judge(status, text):
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    if status != 0:
        return f"the simulator exited with {status}"
    if not lines:
        return "the run printed nothing"
    failed = [line for line in lines if line.startswith("BENCH FAIL")]
    if failed:
        return failed[0]
    if lines[-1] != "BENCH PASS":
        return f"last line is not BENCH PASS: {lines[-1][:120]}"
    return None


def start_run(template, file_list, design, plusargs, period, log_path):
    words = f"{plusargs} +period_ns={period}"
    command = template.format(files=shlex.quote(str(file_list)), top=design["bench"]["top"],
                              timescale=design["bench"].get("timescale", "1ns/1ps"),
                              plusargs=words)
    log = open(log_path, "w")
    process = subprocess.Popen(command, shell=True, cwd=ROOT, stdout=log,
                               stderr=subprocess.STDOUT, text=True)
    return process, log, time.monotonic()


def run_all(template, design_path, models, work, runs, jobs, timeout):
    design = json.loads((ROOT / design_path).read_text())
    if not design.get("bench"):
        raise RuntimeError(f"{design_path} names no testbench")
    for key in ("{files}", "{top}", "{plusargs}"):
        if key not in template:
            raise RuntimeError(f"the simulator command must hold {key}")
    period = design["clocks"][0]["period_ns"]
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in source_files(design, models)))
    say(f"{len(runs)} runs of {design['bench']['top']} from {design_path}, logs in {work}")

    # Run up to the given number at once
    waiting = list(runs)
    running = []
    results = []
    while waiting or running:
        while waiting and len(running) < jobs:
            plusargs = waiting.pop(0)
            log_path = work / f"run.{run_name(plusargs)}.log"
            running.append((plusargs, log_path) + start_run(template, file_list, design,
                                                            plusargs, period, log_path))
        time.sleep(0.2)
        for entry in list(running):
            plusargs, log_path, process, log, started = entry
            seconds = time.monotonic() - started
            if process.poll() is None and seconds < timeout:
                continue
            if process.poll() is None:
                process.kill()
                process.wait()
                verdict = f"no end after {timeout} s"
            else:
                log.flush()
                verdict = judge(process.returncode, log_path.read_text(errors="replace"))
            log.close()
            running.remove(entry)
            name = run_name(plusargs)
            if verdict is None:
                say(f"{name:20s} PASS in {seconds:.1f} s")
            else:
                say(f"{name:20s} FAIL in {seconds:.1f} s: {verdict}")
            results.append((name, verdict))
    return results


# Judge logs that must fail, then a real run that must fail
def selftest(template, design_path, models, work, timeout):
    cases = [
        ("a passing log", 0, "[10] workload: done\nBENCH PASS\n", True),
        ("a nonzero exit", 1, "BENCH PASS\n", False),
        ("BENCH FAIL ahead of BENCH PASS", 0, "BENCH FAIL workload: 1 errors\nBENCH PASS\n", False),
        ("a log cut short", 0, "[10] workload: done\n", False),
        ("an empty log", 0, "", False),
    ]
    caught = True
    for what, status, text, passes in cases:
        verdict = judge(status, text)
        right = (verdict is None) == passes
        caught &= right
        say(f"self-test {what}: {'passed' if verdict is None else 'failed'}"
            f"{'' if right else ', which is wrong'}")
    results = run_all(template, design_path, models, work, ["+test=no_such_run"], 1, timeout)
    right = results[0][1] is not None
    caught &= right
    say(f"self-test of a run the testbench does not know: {'failed' if right else 'passed'}"
        f"{'' if right else ', which is wrong'}")
    return caught


def main():
    parser = argparse.ArgumentParser(description="Run the testbench of a design description in the project's simulator")
    parser.add_argument("--design", default="design.json", help="design description, paths from the project root")
    parser.add_argument("--models", default="models", help="folder of the macro models")
    parser.add_argument("--runs", nargs="*", help="plusargs of the runs, default every run of the description")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    parser.add_argument("--command", help="simulator command with {files}, {top}, {timescale} and {plusargs}; "
                        "default $BENCH_SIM")
    parser.add_argument("--work", default=str(ROOT / "build" / "bench_sim"))
    parser.add_argument("--selftest", action="store_true",
                        help="judge logs that must fail and run a test that the testbench does not have")
    args = parser.parse_args()

    template = args.command or os.environ.get("BENCH_SIM", "")
    work = Path(args.work).resolve() / ("selftest" if args.selftest else "")
    models = Path(args.models)
    try:
        if not template.strip():
            raise RuntimeError("no simulator command: set BENCH_SIM (tools/tools.mk) or pass --command")
        if args.selftest:
            caught = selftest(template, args.design, models, work, args.timeout)
            print("SELFTEST PASS: every bad log and the unknown run failed" if caught
                  else "SELFTEST FAIL: a bad input was judged a pass")
            return 0 if caught else 1
        runs = args.runs or json.loads((ROOT / args.design).read_text())["bench"]["plusargs"]
        results = run_all(template, args.design, models, work, runs, args.jobs, args.timeout)
    except (OSError, RuntimeError, ValueError, KeyError, json.JSONDecodeError) as error:
        say(f"cannot run: {error}")
        print("BENCH_SIM FAIL")
        if args.selftest:
            print("SELFTEST FAIL: the check did not run, which catches nothing")
        return 1
    failed = [name for name, verdict in results if verdict is not None]
    print(f"bench_sim: failed runs: {', '.join(failed) if failed else 'none'}")
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
