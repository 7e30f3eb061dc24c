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
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "flow" / "handoff_spef.tcl"
CORNERS = {"SS": "slow", "FF": "fast"}
CHECKS = ("setup", "hold")
SIDES = {"max": "setup", "min": "hold"}

# Allowed difference between an end's slack on the hand-off SPEF and the sign-off's, in ps, at
# every corner and check. The hand-off SPEF comes from the sign-off's extractor with the same rules,
# model and via resistance, and it must equal the sign-off's SPEF net by net (below). The block is
# timed on it by the sign-off's timer with the same constraints, so an end moves only where the
# netlist or the wires differ. The 5 ps were set when the layout tool's timer did this, and they
# stay under the 8 ps hold uncertainty of both modes, so that a difference which would use up the
# hold margin fails. The worst slack cannot move further than the end that moves most, so it is
# held to the same value.
TOLERANCE_PS = 5.0

# A net's ground, coupling and total capacitance and its resistance may differ from the sign-off's
# SPEF by this share, or by the floors below for small values. Both files come from one extractor
# with the same settings, so only the rounding of the printed values is left.
NET_SHARE = 1e-4
FLOOR_PF = 1e-6
FLOOR_OHM = 0.01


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


def read_signoff_ends(folder, mode, corner):
    path = Path(folder) / "timing" / mode / corner / "sta.tsv"
    ends = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[1] not in SIDES:
                raise ValueError(f"{path} line {number} is not 'slack max|min TYPE FLAG SLACK END START': {line!r}")
            key = (SIDES[fields[1]], fields[5])
            if key in ends:
                raise ValueError(f"{path} line {number} gives {fields[1]} {fields[5]} a second time")
            ends[key] = {"ps": float(fields[4]) * 1000.0, "start": fields[6]}
    if not ends:
        raise ValueError(f"{path} has no slack rows")
    return ends


# Parasitics against the sign-off's

NET_PARTS = ("total", "ground", "coupling", "resistance")
SPEF_CACHE = {}


def read_nets(path):
    path = Path(path).resolve()
    if path in SPEF_CACHE:
        return SPEF_CACHE[path]
    names = {}
    nets = {}
    units = {}
    section = None
    values = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head in ("*C_UNIT", "*R_UNIT"):
                units[head] = " ".join(fields[1:])
            elif head in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
                section = head
            elif head == "*D_NET":
                if values is not None or len(fields) != 3:
                    raise ValueError(f"{path} line {number}: a net starts inside another, or is unparsed: {line!r}")
                name = names.get(fields[1], fields[1]).replace("\\", "")
                values = nets[name] = [float(fields[2]), 0.0, 0.0, 0.0]
                section = None
            elif head == "*END":
                values = None
            elif section == "*NAME_MAP" and values is None and len(fields) == 2:
                names[head] = fields[1]
            elif values is not None and section == "*CAP":
                if len(fields) == 3:
                    values[1] += float(fields[2])
                elif len(fields) == 4:
                    values[2] += float(fields[3])
                else:
                    raise ValueError(f"{path} line {number}: unparsed capacitance {line!r}")
            elif values is not None and section == "*RES":
                if len(fields) != 4:
                    raise ValueError(f"{path} line {number}: unparsed resistance {line!r}")
                values[3] += float(fields[3])
    if values is not None:
        raise ValueError(f"{path} ends inside a net")
    if units != {"*C_UNIT": "1 PF", "*R_UNIT": "1 OHM"}:
        raise ValueError(f"{path} gives units {units}, not 1 PF and 1 OHM")
    if not nets:
        raise ValueError(f"{path} holds no nets")
    SPEF_CACHE[path] = nets
    return nets


def compare_spef(spefs, signoff_folder):
    rows = []
    for corner, path in spefs.items():
        theirs_path = Path(signoff_folder) / "parasitics" / f"{corner}.spef"
        row = {"corner": corner, "spef": str(path), "signoff_spef": str(theirs_path), "share": NET_SHARE}
        rows.append(row)
        try:
            ours = read_nets(path)
            theirs = read_nets(theirs_path)
        except (OSError, ValueError) as error:
            row.update(state="FAIL", reason=str(error))
            continue
        paired = sorted(set(ours) & set(theirs))
        row.update(nets=len(paired), signoff_only=sorted(set(theirs) - set(ours)),
                   handoff_only=sorted(set(ours) - set(theirs)))
        differing = []
        worst = {part: (0.0, None) for part in NET_PARTS}
        for name in paired:
            for index, part in enumerate(NET_PARTS):
                mine, given = ours[name][index], theirs[name][index]
                gap = abs(mine - given)
                floor = FLOOR_OHM if part == "resistance" else FLOOR_PF
                share = gap / max(abs(given), floor)
                if share > worst[part][0]:
                    worst[part] = (share, name)
                if gap > max(NET_SHARE * max(abs(mine), abs(given)), floor):
                    differing.append({"net": name, "part": part, "handoff": mine, "signoff": given})
        row["worst"] = {part: {"share": share, "net": name} for part, (share, name) in worst.items()}
        row["differing"] = differing
        unpaired = len(row["signoff_only"]) + len(row["handoff_only"])
        row["state"] = "pass" if paired and not differing and not unpaired else "FAIL"
        reasons = []
        if differing:
            reasons.append(f"{len(differing)} values beyond the allowance")
        if unpaired:
            reasons.append(f"{unpaired} nets in one file only")
        if reasons:
            row["reason"] = ", ".join(reasons)
    return rows


def print_spef(rows, shown=5):
    say(f"{'corner':6} {'nets':>6} {'only s/o':>8} {'only h/o':>8}  worst share apart: "
        f"{' '.join(f'{part:>10}' for part in NET_PARTS)}")
    for row in rows:
        if "nets" not in row:
            say(f"{row['corner']:6} FAIL ({row['reason']})")
            continue
        shares = " ".join(f"{row['worst'][part]['share']:>10.2e}" for part in NET_PARTS)
        say(f"{row['corner']:6} {row['nets']:>6} {len(row['signoff_only']):>8} {len(row['handoff_only']):>8}  "
            f"{'':19}{shares}  {row['state']}" + (f" ({row['reason']})" if "reason" in row else ""))
        for item in row["differing"][:shown]:
            say(f"{row['corner']}: {item['net']} {item['part']} {item['handoff']:.6g} against the sign-off's "
                f"{item['signoff']:.6g}")
        for side, text in (("signoff_only", "is in the sign-off's SPEF only"), ("handoff_only", "is in the hand-off SPEF only")):
            for name in row[side][:shown]:
                say(f"{row['corner']}: {name} {text}")


# Read-back

def read_ends(path):
    ends = {}
    repeated = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in CHECKS:
            raise ValueError(f"{path} line {number} is not 'CHECK SLACK END START': {line!r}")
        key = (fields[0], fields[2])
        value = float(fields[1]) * 1000.0
        if key in ends:
            repeated += 1
            if value >= ends[key]["ps"]:
                continue
        ends[key] = {"ps": value, "start": fields[3]}
    return ends, repeated


def run_session(args, mode, corner, spef, work):
    out = work / f"{mode}_{corner}.txt"
    log = work / f"{mode}_{corner}.log"
    out.unlink(missing_ok=True)
    Path(f"{out}.ends").unlink(missing_ok=True)
    environment = dict(os.environ, HANDOFF_CORNER=CORNERS[corner], HANDOFF_NETLIST=str(args.netlist),
                       HANDOFF_SPEF=str(spef), HANDOFF_SDC=str(args.sdc[mode]), HANDOFF_OUT=str(out))
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(args.timer_run) + [str(SESSION)], stdout=handle,
                                stderr=subprocess.STDOUT, env=environment, cwd=ROOT).returncode
    found = {}
    ends_file = Path(f"{out}.ends")
    if status != 0 or not out.exists() or not ends_file.exists():
        say(f"{mode} {corner}: the session ended with {status} and no results, log in {log}")
        return found, None
    for number, line in enumerate(out.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 4 or fields[0] not in CHECKS:
            raise ValueError(f"{out} line {number} is not 'CHECK SLACK END START': {line!r}")
        found[fields[0]] = {"ps": float(fields[1]) * 1000.0, "end": fields[2], "start": fields[3]}
        say(f"{mode} {corner}: worst {fields[0]} {found[fields[0]]['ps']:.2f} ps, {fields[3]} to {fields[2]}")
    ends, repeated = read_ends(ends_file)
    counts = ", ".join(f"{sum(1 for check, _ in ends if check == name)} {name}" for name in CHECKS)
    say(f"{mode} {corner}: {counts} ends" + (f", {repeated} ends found twice, the worst kept" if repeated else ""))
    return found, ends


def read_back(args, spefs, work):
    work.mkdir(parents=True, exist_ok=True)
    values = {}
    for mode in args.sdc:
        for corner in CORNERS:
            say(f"{mode} {corner}: timing {args.netlist.name} with {spefs[corner].name} and {args.sdc[mode].name}")
            found, ends = run_session(args, mode, corner, spefs[corner], work)
            for check in CHECKS:
                values[(mode, corner, check)] = found.get(check)
            values[(mode, corner, "ends")] = ends
    return values


# Comparison

def compare(modes, readback, signoff):
    rows = []
    for mode in modes:
        for corner in CORNERS:
            for check in CHECKS:
                ours = readback.get((mode, corner, check))
                theirs = signoff.get((mode, corner, check))
                row = {"mode": mode, "corner": corner, "check": check, "tolerance_ps": TOLERANCE_PS,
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


def ends_text(count):
    return f"{count} end" + ("" if count == 1 else "s")


def compare_ends(modes, readback, signoff_folder, work):
    rows = []
    listing = []
    for mode in modes:
        for corner in CORNERS:
            ours = readback.get((mode, corner, "ends"))
            try:
                theirs = read_signoff_ends(signoff_folder, mode, corner)
            except (OSError, ValueError) as error:
                say(f"{mode} {corner}: cannot read the sign-off's ends: {error}")
                theirs = None
            for check in CHECKS:
                tolerance = TOLERANCE_PS
                row = {"mode": mode, "corner": corner, "check": check, "tolerance_ps": tolerance}
                rows.append(row)
                if ours is None or theirs is None:
                    row["state"] = "FAIL"
                    row["reason"] = "no read-back ends" if ours is None else "no sign-off ends"
                    continue
                mine = {end for name, end in ours if name == check}
                given = {end for name, end in theirs if name == check}
                paired = sorted(mine & given)
                row.update(paired=len(paired), signoff_only=sorted(given - mine), readback_only=sorted(mine - given))
                moves = []
                for end in paired:
                    difference = ours[(check, end)]["ps"] - theirs[(check, end)]["ps"]
                    moves.append((difference, end))
                    listing.append(f"{mode}\t{corner}\t{check}\t{end}\t{ours[(check, end)]['ps']:.3f}\t"
                                   f"{theirs[(check, end)]['ps']:.3f}\t{difference:.3f}\t"
                                   f"{ours[(check, end)]['start']}\t{theirs[(check, end)]['start']}")
                over = sorted((move for move in moves if abs(move[0]) > tolerance), key=lambda move: -abs(move[0]))
                row["over"] = [{"end": end, "difference_ps": difference, "readback_ps": ours[(check, end)]["ps"],
                                "signoff_ps": theirs[(check, end)]["ps"]} for difference, end in over]
                if moves:
                    low, high = min(moves), max(moves)
                    row.update(lowest_ps=low[0], lowest_end=low[1], highest_ps=high[0], highest_end=high[1])
                unpaired = len(row["signoff_only"]) + len(row["readback_only"])
                row["state"] = "pass" if moves and not over and not unpaired else "FAIL"
                reasons = []
                if not moves:
                    reasons.append("no end paired")
                if over:
                    reasons.append(f"{ends_text(len(over))} beyond the tolerance")
                if unpaired:
                    reasons.append(f"{ends_text(unpaired)} unpaired")
                if reasons:
                    row["reason"] = ", ".join(reasons)
    work.mkdir(parents=True, exist_ok=True)
    (work / "ends.tsv").write_text("mode\tcorner\tcheck\tend\treadback_ps\tsignoff_ps\tdifference_ps\t"
                                   "readback_start\tsignoff_start\n"
                                   + "".join(line + "\n" for line in listing))
    return rows


def print_ends(rows, shown=5):
    def number(value):
        return "-" if value is None else f"{value:.2f}"

    say(f"{'mode':6} {'corner':6} {'check':6} {'paired':>6} {'only s/o':>8} {'only r/b':>8} {'lowest':>8} "
        f"{'highest':>8} {'tolerance':>9}  (ps, every end)")
    for row in rows:
        say(f"{row['mode']:6} {row['corner']:6} {row['check']:6} {row.get('paired', 0):>6} "
            f"{len(row.get('signoff_only', [])):>8} {len(row.get('readback_only', [])):>8} "
            f"{number(row.get('lowest_ps')):>8} {number(row.get('highest_ps')):>8} {row['tolerance_ps']:>9.1f}  "
            f"{row['state']}" + (f" ({row['reason']})" if "reason" in row else ""))
    for row in rows:
        label = f"{row['mode']} {row['corner']} {row['check']}"
        for item in row.get("over", [])[:shown]:
            say(f"{label}: {item['end']} moves {item['difference_ps']:.2f} ps "
                f"({item['readback_ps']:.2f} against {item['signoff_ps']:.2f})")
        for side, text in (("signoff_only", "has no read-back figure"), ("readback_only", "has no sign-off figure")):
            for end in row.get(side, [])[:shown]:
                say(f"{label}: {end} {text}")
        hidden = max(len(row.get("over", [])) - shown, 0) + max(len(row.get("signoff_only", [])) - shown, 0) \
            + max(len(row.get("readback_only", [])) - shown, 0)
        if hidden:
            say(f"{label}: {ends_text(hidden)} more not shown")


def print_table(rows):
    def number(value):
        return "-" if value is None else f"{value:.2f}"

    say(f"{'mode':6} {'corner':6} {'check':6} {'read-back':>10} {'sign-off':>10} {'difference':>10} {'tolerance':>9}  (ps)")
    for row in rows:
        say(f"{row['mode']:6} {row['corner']:6} {row['check']:6} {number(row['readback_ps']):>10} "
            f"{number(row['signoff_ps']):>10} {number(row.get('difference_ps')):>10} {row['tolerance_ps']:>9.1f}  "
            f"{row['state']}" + (f" ({row['reason']})" if "reason" in row else ""))


def run_check(args, spefs, signoff, work, readback=None):
    say(f"hand-off SPEF against the sign-off's in {signoff}/parasitics, net by net")
    spef_rows = compare_spef(spefs, signoff)
    print_spef(spef_rows)
    try:
        theirs, strangers = read_signoff(signoff, args.sdc, args.def_file)
    except (OSError, ValueError) as error:
        say(f"cannot read the sign-off: {error}")
        return False, {"error": str(error), "spef": spef_rows}, readback
    if readback is None:
        readback = read_back(args, spefs, work)
    rows = compare(args.sdc, readback, theirs)
    print_table(rows)
    end_rows = compare_ends(args.sdc, readback, signoff, work)
    print_ends(end_rows)
    if strangers:
        say(f"FAIL the sign-off report was not made from {' '.join(strangers)}")
    passed = not strangers and all(row["state"] == "pass" for row in spef_rows + rows + end_rows)
    return passed, {"tolerance_ps": TOLERANCE_PS, "net_share": NET_SHARE, "signoff": str(signoff),
                    "other_inputs": strangers, "spef": spef_rows, "rows": rows, "ends": end_rows}, readback


# Bad inputs

def scaled_spef(good, bad, factor, only=None):
    section = None
    inside = only is None
    with open(good) as source, open(bad, "w") as target:
        for line in source:
            fields = line.split()
            if line.startswith("*D_NET") and len(fields) == 3:
                inside = only is None or fields[1] == only
                if inside:
                    line = f"{fields[0]} {fields[1]} {float(fields[2]) * factor:.6g}\n"
            elif line.startswith("*"):
                section = fields[0] if fields else None
            elif inside and section == "*CAP" and len(fields) in (3, 4):
                line = " ".join(fields[:-1] + [f"{float(fields[-1]) * factor:.6g}"]) + "\n"
            target.write(line)


def largest_net(path):
    names = {}
    largest = (0.0, None)
    mapping = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if line.startswith("*NAME_MAP") or line.startswith("*PORTS"):
                mapping = line.startswith("*NAME_MAP")
            elif mapping and len(fields) == 2:
                names[fields[0]] = fields[1]
            elif line.startswith("*D_NET") and len(fields) == 3:
                mapping = False
                largest = max(largest, (float(fields[2]), fields[1]))
    if largest[1] is None:
        raise ValueError(f"{path} holds no nets")
    return largest[1], names.get(largest[1], largest[1])


def cut_spef(good, bad):
    text = Path(good).read_text()
    Path(bad).write_text(text[:len(text) // 2])


def bad_report(good, bad, modes, change=None, table=None, rows=None, parasitics=True):
    report = json.loads((Path(good) / "report.json").read_text())
    if change:
        change(report)
    Path(bad).mkdir(parents=True, exist_ok=True)
    (Path(bad) / "report.json").write_text(json.dumps(report, indent=1) + "\n")
    if parasitics:
        (Path(bad) / "parasitics").symlink_to((Path(good) / "parasitics").resolve())

    # Link the good timing tables, and write the altered one in full
    for mode in modes:
        for corner in CORNERS:
            target = Path(bad) / "timing" / mode / corner / "sta.tsv"
            target.parent.mkdir(parents=True, exist_ok=True)
            source = (Path(good) / "timing" / mode / corner / "sta.tsv").resolve()
            if (mode, corner) == table:
                lines = source.read_text().splitlines(keepends=True)
                target.write_text("".join(rows(lines)))
            else:
                target.symlink_to(source)


def slack_row(lines, side, end):
    for index, line in enumerate(lines):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[1] == side and fields[5] == end:
            return index, fields
    raise ValueError(f"no {side} row of {end}")


def selftest(args, work):
    say("good inputs, read once for the cases that alter the sign-off report")
    good = read_back(args, args.spef, work / "good")
    first = next(iter(args.sdc))
    layout = digest(args.def_file)
    step = TOLERANCE_PS + 1.0

    # Pick the end of the first mode's SS setup that moves least, so that a step just over the
    # tolerance takes it beyond the tolerance wherever its slack lies
    ours = good.get((first, "SS", "ends")) or {}
    theirs = read_signoff_ends(args.signoff, first, "SS")
    moves = sorted((abs(value["ps"] - theirs[key]["ps"]), key[1]) for key, value in ours.items()
                   if key[0] == "setup" and key in theirs)
    if not moves:
        raise ValueError(f"no {first} SS setup end of the good read-back is in the sign-off")
    quiet_end = moves[0][1]
    hold_end = sorted(end for check, end in read_signoff_ends(args.signoff, first, "FF") if check == "hold")[0]

    # Move the sign-off's worst setup away from the read-back's, so that the step adds to their
    # difference whichever way it lies
    worst = good.get((first, "SS", "setup"))
    given = read_signoff(args.signoff, args.sdc, args.def_file)[0].get((first, "SS", "setup"))
    if worst is None or given is None:
        raise ValueError(f"the good read-back or the sign-off has no {first} SS setup slack")
    away = -1.0 if worst["ps"] >= given else 1.0

    def altered_figure(report):
        report["figures"][f"setup_slack_{first}_SS_ns"] += away * step / 1000.0

    def missing_figure(report):
        del report["figures"][f"hold_slack_{first}_FF_ns"]

    def other_layout(report):
        for key, value in report["inputs"].items():
            if value == layout:
                report["inputs"][key] = hashlib.sha256(value.encode()).hexdigest()

    def higher_end(lines):
        index, fields = slack_row(lines, "max", quiet_end)
        fields[4] = f"{float(fields[4]) + step / 1000.0:.6f}"
        lines[index] = "\t".join(fields) + "\n"
        return lines

    def missing_end(lines):
        index, _ = slack_row(lines, "min", hold_end)
        del lines[index]
        return lines

    def stranger_end(lines):
        _, fields = slack_row(lines, "min", hold_end)
        fields[5] = "u_registers.no_such_register$_DFF_P_/D"
        return lines + ["\t".join(fields) + "\n"]

    cases = []
    bad = work / "bad" / "scaled" / args.spef["SS"].name
    bad.parent.mkdir(parents=True, exist_ok=True)
    scaled_spef(args.spef["SS"], bad, 1.5)
    cases.append(("every capacitance of the SS SPEF 1.5 times", dict(args.spef, SS=bad), args.signoff))
    bad = work / "bad" / "cut" / args.spef["FF"].name
    bad.parent.mkdir(parents=True, exist_ok=True)
    cut_spef(args.spef["FF"], bad)
    cases.append(("the FF SPEF cut off halfway", dict(args.spef, FF=bad), args.signoff))
    code, net = largest_net(args.spef["SS"])
    bad = work / "bad" / "one_net" / args.spef["SS"].name
    bad.parent.mkdir(parents=True, exist_ok=True)
    scaled_spef(args.spef["SS"], bad, 1.32, only=code)
    cases.append((f"the capacitance of {net}, the largest net, 1.32 times in the SS SPEF", dict(args.spef, SS=bad),
                  args.signoff))
    folder = work / "bad" / "no_parasitics"
    bad_report(args.signoff, folder, args.sdc, parasitics=False)
    cases.append(("a sign-off report without its parasitics", args.spef, folder))
    figure_text = f"the sign-off's {first} SS setup slack {step:.0f} ps further from the read-back's"
    for name, text, change in (("figure", figure_text, altered_figure),
                               ("missing", f"the sign-off's {first} FF hold slack left out", missing_figure),
                               ("layout", "a sign-off report of another layout", other_layout)):
        folder = work / "bad" / name
        bad_report(args.signoff, folder, args.sdc, change)
        cases.append((text, args.spef, folder))
    for name, text, table, rows in (
            ("end_slack", f"the sign-off's {first} SS setup slack of {quiet_end} {step:.0f} ps higher", "SS",
             higher_end),
            ("end_missing", f"the sign-off's {first} FF hold row of {hold_end} left out", "FF", missing_end),
            ("end_stranger", f"a {first} FF hold row in the sign-off for an end that the netlist lacks", "FF",
             stranger_end)):
        folder = work / "bad" / name
        bad_report(args.signoff, folder, args.sdc, table=(first, table), rows=rows)
        cases.append((text, args.spef, folder))

    # Check that an unaltered copy of the sign-off passes, so that the copies fail only on their change
    folder = work / "bad" / "copy"
    bad_report(args.signoff, folder, args.sdc)
    say("good inputs with a copy of the sign-off report and its timing tables")
    passed, _, _ = run_check(args, args.spef, folder, work / "copy", good)
    print(f"HANDOFF SPEF {'PASS' if passed else 'FAIL'} (good inputs, copied sign-off)")
    if not passed:
        print("SELFTEST FAIL: the good inputs fail")
        return 1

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
    parser = argparse.ArgumentParser(description="Compare the hand-off SPEF with the sign-off's net by net, time the "
                                     "hand-off netlist with it in each mode and corner, and compare every end's "
                                     "slack with the sign-off's")
    parser.add_argument("--timer-run", required=True, help="command that runs a timing script in the sign-off's timer")
    parser.add_argument("--netlist", required=True, type=Path, help="hand-off netlist")
    parser.add_argument("--cell", required=True, help="module of the hand-off netlist: the part's name")
    parser.add_argument("--spef", required=True, nargs="+", help="hand-off SPEF of each corner, as SS=FILE FF=FILE")
    parser.add_argument("--sdc", required=True, nargs="+", help="constraints of each mode, as MODE=FILE")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off folder of the same layout")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="DEF of the layout")
    parser.add_argument("--work", required=True)
    parser.add_argument("--json", help="results file")
    parser.add_argument("--selftest", action="store_true", help="run bad inputs, which must fail")
    args = parser.parse_args()
    os.environ["HANDOFF_CELL"] = args.cell

    started = time.monotonic()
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
            status = selftest(args, work)
            say(f"self-test done in {time.monotonic() - started:.0f} s")
            return status
        passed, results, _ = run_check(args, args.spef, args.signoff, work)
        if args.json:
            Path(args.json).write_text(json.dumps(results, indent=1) + "\n")
        say(f"done in {time.monotonic() - started:.0f} s")
        print(f"HANDOFF SPEF {'PASS' if passed else 'FAIL'}")
        return 0 if passed else 1
    except (OSError, ValueError) as error:
        say(f"cannot run: {error}")
        print("HANDOFF SPEF FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
