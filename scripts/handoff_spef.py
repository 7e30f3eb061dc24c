#!/usr/bin/env python3
# Hand-off SPEF against the sign-off's timing

import argparse
import hashlib
import json
import os
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "flow" / "handoff_spef.tcl"
CORNERS = {"SS": "slow", "FF": "fast"}
CHECKS = ("setup", "hold")

# Allowed difference between the read-back's worst slack and the sign-off's, in ps. Both time the
# same netlist with the same constraints, derates and uncertainty, so these cancel. The parasitics
# differ. The hand-off SPEF comes from another extraction engine with the same rules file, which
# gives 8% more wire capacitance in all, 44% more to ground and 31% less in couplings, each net
# from 0.73 to 2.9 times the sign-off's, and 1.5% less resistance. Both timers count couplings as
# ground. Timed on the sign-off's own SPEF, every end of the 1.0 layout came within 3.3 ps of the
# sign-off's slack, and on the hand-off SPEF within the values below, rounded up to the whole ps.
# The worst slack cannot move further than the end that moves most, wherever the worst path lies.
TOLERANCE_PS = {("setup", "SS"): 42.0, ("hold", "SS"): 34.0, ("setup", "FF"): 18.0, ("hold", "FF"): 16.0}


def say(text):
    print(f"handoff spef: {text}", flush=True)


def pairs(values, allowed=None):
    found = {}
    for value in values:
        key, _, path = value.partition("=")
        if not path or (allowed and key not in allowed):
            raise ValueError(f"'{value}' is not LABEL=FILE" + (f" with LABEL one of {' '.join(allowed)}" if allowed else ""))
        found[key] = Path(path)
    return found


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


# Sign-off report

def read_signoff(folder, sdc, def_file):
    report = json.loads((Path(folder) / "report.json").read_text())
    inputs = report.get("inputs")
    figures = report.get("figures")
    if not isinstance(inputs, dict) or not isinstance(figures, dict):
        raise ValueError(f"{folder}/report.json has no inputs or figures")

    # Check that the report was made from this layout and these constraints
    hashes = set(inputs.values())
    strangers = [str(path) for path in [def_file] + list(sdc.values()) if digest(path) not in hashes]
    say(f"sign-off {folder}, verdict {report.get('verdict')}, "
        + (f"not made from {' '.join(strangers)}" if strangers else "made from this layout and these constraints"))

    values = {}
    for mode in sdc:
        for corner in CORNERS:
            for check in CHECKS:
                value = figures.get(f"{check}_slack_{mode}_{corner}_ns")
                values[(mode, corner, check)] = None if value is None else float(value) * 1000.0
    return values, strangers


# Read-back

def run_session(args, mode, corner, spef, work):
    out = work / f"{mode}_{corner}.txt"
    log = work / f"{mode}_{corner}.log"
    out.unlink(missing_ok=True)
    environment = dict(os.environ, HANDOFF_CORNER=CORNERS[corner], HANDOFF_NETLIST=str(args.netlist),
                       HANDOFF_SPEF=str(spef), HANDOFF_SDC=str(args.sdc[mode]), HANDOFF_OUT=str(out))
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(args.layout_run) + [str(SESSION)], stdout=handle,
                                stderr=subprocess.STDOUT, env=environment, cwd=ROOT).returncode
    found = {}
    if status != 0 or not out.exists():
        say(f"{mode} {corner}: the session ended with {status} and no results, log in {log}")
        return found
    for number, line in enumerate(out.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 4 or fields[0] not in CHECKS:
            raise ValueError(f"{out} line {number} is not 'CHECK SLACK END START': {line!r}")
        found[fields[0]] = {"ps": float(fields[1]) * 1000.0, "end": fields[2], "start": fields[3]}
        say(f"{mode} {corner}: worst {fields[0]} {found[fields[0]]['ps']:.2f} ps, {fields[3]} to {fields[2]}")
    return found


def read_back(args, spefs, work):
    work.mkdir(parents=True, exist_ok=True)
    values = {}
    for mode in args.sdc:
        for corner in CORNERS:
            say(f"{mode} {corner}: timing {args.netlist.name} with {spefs[corner].name} and {args.sdc[mode].name}")
            found = run_session(args, mode, corner, spefs[corner], work)
            for check in CHECKS:
                values[(mode, corner, check)] = found.get(check)
    return values


# Comparison

def compare(modes, readback, signoff):
    rows = []
    for mode in modes:
        for corner in CORNERS:
            for check in CHECKS:
                ours = readback.get((mode, corner, check))
                theirs = signoff.get((mode, corner, check))
                row = {"mode": mode, "corner": corner, "check": check, "tolerance_ps": TOLERANCE_PS[(check, corner)],
                       "readback_ps": None if ours is None else ours["ps"], "signoff_ps": theirs}
                if ours is not None:
                    row.update(end=ours["end"], start=ours["start"])
                if ours is None or theirs is None:
                    row["state"] = "FAIL"
                    row["reason"] = "no read-back figure" if ours is None else "no sign-off figure"
                else:
                    row["difference_ps"] = ours["ps"] - theirs
                    row["state"] = "pass" if abs(row["difference_ps"]) <= row["tolerance_ps"] else "FAIL"
                rows.append(row)
    return rows


def print_table(rows):
    def number(value):
        return "-" if value is None else f"{value:.2f}"

    say(f"{'mode':6} {'corner':6} {'check':6} {'read-back':>10} {'sign-off':>10} {'difference':>10} {'tolerance':>9}  (ps)")
    for row in rows:
        say(f"{row['mode']:6} {row['corner']:6} {row['check']:6} {number(row['readback_ps']):>10} "
            f"{number(row['signoff_ps']):>10} {number(row.get('difference_ps')):>10} {row['tolerance_ps']:>9.1f}  "
            f"{row['state']}" + (f" ({row['reason']})" if "reason" in row else ""))


def run_check(args, spefs, signoff, work, readback=None):
    try:
        theirs, strangers = read_signoff(signoff, args.sdc, args.def_file)
    except (OSError, ValueError) as error:
        say(f"cannot read the sign-off: {error}")
        return False, {"error": str(error)}, readback
    if readback is None:
        readback = read_back(args, spefs, work)
    rows = compare(args.sdc, readback, theirs)
    print_table(rows)
    if strangers:
        say(f"FAIL the sign-off report was not made from {' '.join(strangers)}")
    passed = not strangers and all(row["state"] == "pass" for row in rows)
    return passed, {"tolerance_ps": {f"{check} {corner}": value for (check, corner), value in TOLERANCE_PS.items()},
                    "signoff": str(signoff), "other_inputs": strangers, "rows": rows}, readback


# Bad inputs

def scaled_spef(good, bad, factor):
    section = None
    with open(good) as source, open(bad, "w") as target:
        for line in source:
            fields = line.split()
            if line.startswith("*D_NET") and len(fields) == 3:
                line = f"{fields[0]} {fields[1]} {float(fields[2]) * factor:.6g}\n"
            elif line.startswith("*"):
                section = fields[0] if fields else None
            elif section == "*CAP" and len(fields) in (3, 4):
                line = " ".join(fields[:-1] + [f"{float(fields[-1]) * factor:.6g}"]) + "\n"
            target.write(line)


def cut_spef(good, bad):
    text = Path(good).read_text()
    Path(bad).write_text(text[:len(text) // 2])


def bad_report(good, bad, change):
    report = json.loads((Path(good) / "report.json").read_text())
    change(report)
    Path(bad).mkdir(parents=True, exist_ok=True)
    (Path(bad) / "report.json").write_text(json.dumps(report, indent=1) + "\n")


def selftest(args, work):
    say("good inputs, read once for the cases that alter the sign-off report")
    good = read_back(args, args.spef, work / "good")
    first = next(iter(args.sdc))
    layout = digest(args.def_file)

    def altered_figure(report):
        report["figures"][f"setup_slack_{first}_SS_ns"] += 0.050

    def missing_figure(report):
        del report["figures"][f"hold_slack_{first}_FF_ns"]

    def other_layout(report):
        for key, value in report["inputs"].items():
            if value == layout:
                report["inputs"][key] = hashlib.sha256(value.encode()).hexdigest()

    cases = []
    bad = work / "bad" / "scaled" / args.spef["SS"].name
    bad.parent.mkdir(parents=True, exist_ok=True)
    scaled_spef(args.spef["SS"], bad, 1.5)
    cases.append(("every capacitance of the SS SPEF 1.5 times", dict(args.spef, SS=bad), args.signoff))
    bad = work / "bad" / "cut" / args.spef["FF"].name
    bad.parent.mkdir(parents=True, exist_ok=True)
    cut_spef(args.spef["FF"], bad)
    cases.append(("the FF SPEF cut off halfway", dict(args.spef, FF=bad), args.signoff))
    for name, text, change in (("figure", f"the sign-off's {first} SS setup slack 50 ps higher", altered_figure),
                               ("missing", f"the sign-off's {first} FF hold slack left out", missing_figure),
                               ("layout", "a sign-off report of another layout", other_layout)):
        folder = work / "bad" / name
        bad_report(args.signoff, folder, change)
        cases.append((text, args.spef, folder))

    caught = True
    for index, (text, spefs, signoff) in enumerate(cases):
        say(f"bad input: {text}")
        reuse = good if spefs is args.spef else None
        passed, _, _ = run_check(args, spefs, signoff, work / f"case{index}", reuse)
        print(f"HANDOFF SPEF {'PASS' if passed else 'FAIL'} (bad input: {text})")
        caught &= not passed
    print("SELFTEST PASS: every bad input fails" if caught else "SELFTEST FAIL: a bad input passed")
    return 0 if caught else 1


def main():
    parser = argparse.ArgumentParser(description="Time the hand-off netlist with the hand-off SPEF in each mode and "
                                     "corner, and compare worst setup and hold with the sign-off")
    parser.add_argument("--layout-run", required=True, help="command that runs a layout tool script")
    parser.add_argument("--netlist", required=True, type=Path, help="hand-off netlist")
    parser.add_argument("--spef", required=True, nargs="+", help="hand-off SPEF of each corner, as SS=FILE FF=FILE")
    parser.add_argument("--sdc", required=True, nargs="+", help="constraints of each mode, as MODE=FILE")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off folder of the same layout")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="DEF of the layout")
    parser.add_argument("--work", required=True)
    parser.add_argument("--json", help="results file")
    parser.add_argument("--selftest", action="store_true", help="run bad inputs, which must fail")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    try:
        args.spef = {key: path.resolve() for key, path in pairs(args.spef, list(CORNERS)).items()}
        args.sdc = {key: path.resolve() for key, path in pairs(args.sdc).items()}
        args.netlist = args.netlist.resolve()
        lacking = sorted(set(CORNERS) - set(args.spef))
        if lacking:
            raise ValueError(f"no SPEF for {' '.join(lacking)}")
        for path in [args.netlist, args.def_file, args.signoff / "report.json"] + list(args.spef.values()) \
                + list(args.sdc.values()):
            if not Path(path).exists():
                raise ValueError(f"{path} is missing")
        if args.selftest:
            return selftest(args, work)
        passed, results, _ = run_check(args, args.spef, args.signoff, work)
        if args.json:
            Path(args.json).write_text(json.dumps(results, indent=1) + "\n")
        print(f"HANDOFF SPEF {'PASS' if passed else 'FAIL'}")
        return 0 if passed else 1
    except (OSError, ValueError) as error:
        say(f"cannot run: {error}")
        print("HANDOFF SPEF FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
