#!/usr/bin/env python3
# Macro power check

import argparse
import json
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONFIGURATION = ROOT / "signoff" / "frc_sampler.toml"
REPORT = ROOT / "build" / "signoff" / "frc_sampler" / "power" / "instances.tsv"

# Power that the IR drop must assume for each macro, and how many the block holds. The specified
# 4.5 and 1.5 mW hold at 941 ps and scale with the clock of the design description.
SPECIFIED_PERIOD_NS = 0.941
PERIOD_NS = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]
SCALE = SPECIFIED_PERIOD_NS / PERIOD_NS
TARGETS = {"fakeram7_256x256": (4.5 * SCALE, 6), "fakeram7_64x256": (1.5 * SCALE, 2)}

BAD_FOLDER = ROOT / "tests" / "cases" / "bad_inputs"
BAD_INPUTS = [("a bank macro row missing", BAD_FOLDER / "power_bank_missing.tsv"),
              ("a queue macro below its specified power", BAD_FOLDER / "power_queue_low.tsv"),
              ("a missing report", ROOT / "build" / "checks" / "macro_power" / "missing.tsv")]


def say(text):
    print(f"macro power: {text}", flush=True)


def added_power(configuration):
    """Milliwatts that sign-off adds to each macro, summed over the configuration and its includes."""
    added = {}
    pending = [Path(configuration)]
    while pending:
        path = pending.pop()
        settings = tomllib.loads(path.read_text())
        for master, milliwatts in settings.get("power", {}).get("macro_mw", {}).items():
            added[master] = added.get(master, 0.0) + float(milliwatts)
        includes = settings.get("include", [])
        pending += [ROOT / name for name in ([includes] if isinstance(includes, str) else includes)]
    return added


def read_report(path):
    lines = Path(path).read_text().splitlines()
    if not lines:
        raise ValueError(f"{path} is empty")
    header = lines[0].split("\t")
    for column in ("instance", "cell", "total_w"):
        if column not in header:
            raise ValueError(f"{path} has no column {column}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise ValueError(f"{path} line {number} has {len(fields)} fields, {len(header)} expected")
        row = dict(zip(header, fields))
        row["total_w"] = float(row["total_w"])
        rows.append(row)
    return rows


def check(report, configuration):
    say(f"reading {report}")
    rows = read_report(report)
    added = added_power(configuration)
    say(f"{len(rows)} instances; added by the configuration: "
        f"{', '.join(f'{master} {mw} mW' for master, mw in added.items()) or 'nothing'}")
    say("compared: the report's total power of each macro (Liberty, on the workload) plus the configuration's macro_mw")
    # Compare each macro instance, and require every one to be present
    passed = True
    for master, (target, count) in TARGETS.items():
        macros = [row for row in rows if row["cell"] == master]
        if len(macros) != count:
            say(f"{master}: {len(macros)} rows, {count} expected")
            passed = False
        for row in macros:
            liberty = 1e3 * row["total_w"]
            total = liberty + added.get(master, 0.0)
            fine = total >= target - 1e-6
            passed &= fine
            say(f"{row['instance']:45s} {master:17s} {liberty:6.3f} + {added.get(master, 0.0):4.2f} = {total:6.3f} mW, "
                f"at least {target} mW  {'pass' if fine else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Each macro's power in the sign-off power report against the IR-drop assumption")
    parser.add_argument("--report", default=str(REPORT))
    parser.add_argument("--configuration", default=str(CONFIGURATION))
    parser.add_argument("--selftest", action="store_true", help="run the committed bad inputs, which must fail")
    args = parser.parse_args()

    inputs = BAD_INPUTS if args.selftest else [("", Path(args.report))]
    results = []
    for label, path in inputs:
        try:
            passed = check(path, args.configuration)
        except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
            say(f"cannot run: {error}")
            passed = False
        results.append(passed)
        print(f"MACRO POWER {'PASS' if passed else 'FAIL'}" + (f" (bad input: {label})" if label else ""))
    if args.selftest:
        caught = not any(results)
        print("SELFTEST PASS: every bad input fails" if caught else "SELFTEST FAIL: a bad input passed")
        return 0 if caught else 1
    return 0 if results[0] else 1


if __name__ == "__main__":
    sys.exit(main())
