#!/usr/bin/env python3
# Compare points of the sign-off's RTL check

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIGNOFF = ROOT / "build" / "signoff" / "frc_sampler"

# Items whose text counts compare points, in the report's order
KINDS = ("outputs", "registers", "clocks", "resets", "macros")
ITEM_TEXT = re.compile(r"^(\d+) of (\d+) .* proved equal to the RTL$")
RANDOM_TEXT = re.compile(r"^(\d+) differences? from the RTL in (\d+) random runs of (\d+) cycles$")
NOTE_TEXT = re.compile(r"^not a full proof: (\d+) of (\d+) compare points rest on (\d+) random cycles \(")
POINT_LINE = re.compile(r"^undecided (\S+) (\S+)$")
NETLIST_FLOP = re.compile(r"^\s*\S+\s+\\(\S+?)\$_[A-Z0-9_]+_\s")

BAD_FOLDER = ROOT / "tests" / "rtl_points"
GOOD_INPUT = BAD_FOLDER / "good"
BAD_INPUTS = [("no report", BAD_FOLDER / "no_report"),
              ("no rtl section", BAD_FOLDER / "no_rtl_check"),
              ("no points list", BAD_FOLDER / "no_points"),
              ("an unparsed point line", BAD_FOLDER / "unparsed_line"),
              ("an unparsed registers item", BAD_FOLDER / "unparsed_item"),
              ("a note that disagrees with the list", BAD_FOLDER / "count_mismatch"),
              ("a difference in the random runs", BAD_FOLDER / "random_difference")]


class Unreadable(Exception):
    pass


def say(text):
    print(f"rtl points: {text}", flush=True)


def family(name):
    # Collapse every trailing index, because the sign-off and the netlist flatten arrays of
    # several dimensions differently
    return re.sub(r"(\[\d+\])+$", "[*]", name)


def read_folder(folder):
    """The RTL check's counts of each kind and its list of points left to random cycles."""
    report_path = folder / "report.json"
    points_path = folder / "rtl" / "points.txt"
    if not report_path.is_file():
        raise Unreadable(f"{report_path} is missing")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        raise Unreadable(f"{report_path} is not JSON: {error}")
    section = report.get("checks", {}).get("rtl")
    if not isinstance(section, dict) or "items" not in section:
        raise Unreadable(f"{report_path} has no rtl check with items")

    # Read the items' counts
    items = {item.get("name"): item for item in section["items"]}
    counts = {}
    for kind in KINDS:
        if kind not in items:
            raise Unreadable(f"the rtl check has no item {kind}")
        match = ITEM_TEXT.match(items[kind].get("text", ""))
        if not match:
            raise Unreadable(f"item {kind} not parsed: {items[kind].get('text')!r}")
        counts[kind] = (int(match.group(1)), int(match.group(2)))
    if "random" not in items:
        raise Unreadable("the rtl check has no item random")
    match = RANDOM_TEXT.match(items["random"].get("text", ""))
    if not match:
        raise Unreadable(f"item random not parsed: {items['random'].get('text')!r}")
    differences, runs, cycles = (int(group) for group in match.groups())

    # Read the note on points left unproved, which a full proof leaves out
    notes = [note for note in section.get("notes", []) if note.startswith("not a full proof")]
    if len(notes) > 1:
        raise Unreadable("the rtl check has more than one note on points left unproved")
    note = None
    if notes:
        match = NOTE_TEXT.match(notes[0])
        if not match:
            raise Unreadable(f"note not parsed: {notes[0]!r}")
        note = tuple(int(group) for group in match.groups())

    # Read the list of points left to random cycles
    if not points_path.is_file():
        raise Unreadable(f"{points_path} is missing")
    points = []
    for number, line in enumerate(points_path.read_text().splitlines(), 1):
        match = POINT_LINE.match(line)
        if not match:
            raise Unreadable(f"{points_path} line {number} not parsed: {line!r}")
        if match.group(1) not in KINDS:
            raise Unreadable(f"{points_path} line {number} names an unknown kind {match.group(1)!r}")
        points.append((match.group(1), match.group(2)))

    return {"status": section.get("status"), "verdict": report.get("verdict"), "counts": counts,
            "differences": differences, "runs": runs, "cycles": cycles, "note": note, "points": points}


def agreement(result):
    """Problems where the counts, the note and the list disagree."""
    problems = []
    counts, points, note = result["counts"], result["points"], result["note"]
    total = sum(whole for _, whole in counts.values())
    listed = Counter(kind for kind, _ in points)
    for kind, (proved, whole) in counts.items():
        if whole - proved != listed[kind]:
            problems.append(f"{kind}: {whole - proved} unproved by the item, {listed[kind]} in the list")
    if note is None:
        if points:
            problems.append(f"{len(points)} points listed but no note says the proof is not full")
    else:
        unproved, noted_total, cycles = note
        if unproved != len(points):
            problems.append(f"the note gives {unproved} points on random cycles, the list {len(points)}")
        if noted_total != total:
            problems.append(f"the note gives {noted_total} compare points, the items {total}")
        if cycles != result["cycles"]:
            problems.append(f"the note gives {cycles} cycles, the random item {result['cycles']}")
    if len(set(points)) != len(points):
        problems.append("the list names a point twice")
    if result["differences"]:
        problems.append(f"{result['differences']} differences in the random runs")
    if result["status"] != "pass":
        problems.append(f"the rtl check's status is {result['status']!r}")
    return problems


def netlist_families(path):
    """Flops of each register family in a netlist whose registers keep their RTL names."""
    sizes = Counter()
    for line in Path(path).read_text().splitlines():
        match = NETLIST_FLOP.match(line)
        if match:
            sizes[family(match.group(1))] += 1
    if not sizes:
        raise Unreadable(f"{path} holds no flop with an RTL name")
    return sizes


def show(folder, result, reference=None, sizes=None):
    counts, points = result["counts"], result["points"]
    total = sum(whole for _, whole in counts.values())
    say(f"{folder}: sign-off verdict {result['verdict']}, rtl check {result['status']}, "
        f"{result['differences']} differences in {result['runs']} random runs of {result['cycles']} cycles")

    # Settle each kind of compare point
    print(f"\n{'Kind':12s} {'Points':>7s} {'Proved':>7s} {'Random':>7s}")
    for kind, (proved, whole) in counts.items():
        print(f"{kind:12s} {whole:7d} {proved:7d} {whole - proved:7d}")
    print(f"{'all':12s} {total:7d} {total - len(points):7d} {len(points):7d}")

    # Group the points on random cycles by family
    families = Counter((kind, family(name)) for kind, name in points)
    before = Counter((kind, family(name)) for kind, name in reference["points"]) if reference else Counter()
    header = f"\n{'Kind':10s} {'Family':45s} {'Random':>7s}"
    header += f" {'Flops':>7s}" if sizes is not None else ""
    header += f" {'Reference':>9s}" if reference else ""
    print(header)
    for key in sorted(set(families) | set(before)):
        line = f"{key[0]:10s} {key[1]:45s} {families[key]:7d}"
        if sizes is not None:
            line += f" {sizes.get(key[1], 0):7d}" if key[0] == "registers" else f" {'':7s}"
        if reference:
            line += f" {before[key]:9d}"
        print(line)
    line = f"{'':10s} {'all':45s} {len(points):7d}"
    line += f" {'':7s}" if sizes is not None else ""
    line += f" {len(reference['points']):9d}" if reference else ""
    print(line + "\n")


def run(folder, reference_folder=None, netlist=None):
    say(f"reading {folder}")
    try:
        result = read_folder(folder)
        reference = read_folder(reference_folder) if reference_folder else None
        sizes = netlist_families(netlist) if netlist else None
    except (OSError, Unreadable) as error:
        say(f"cannot run: {error}")
        return False
    show(folder, result, reference, sizes)
    problems = agreement(result)
    if reference:
        problems += [f"reference: {problem}" for problem in agreement(reference)]
    for problem in problems:
        say(problem)
    return not problems


def main():
    parser = argparse.ArgumentParser(description="Compare points of the sign-off's RTL check, proved or on random cycles")
    parser.add_argument("folder", nargs="?", default=str(SIGNOFF), help="a sign-off output folder")
    parser.add_argument("--reference", help="another sign-off output folder, whose families are shown beside")
    parser.add_argument("--netlist", help="a netlist whose flops give the size of each register family")
    parser.add_argument("--selftest", action="store_true", help="the committed good input must pass, every bad one fail")
    args = parser.parse_args()

    if not args.selftest:
        passed = run(Path(args.folder), args.reference and Path(args.reference), args.netlist)
        print(f"RTL POINTS {'PASS' if passed else 'FAIL'}")
        return 0 if passed else 1

    good = run(GOOD_INPUT)
    print(f"RTL POINTS {'PASS' if good else 'FAIL'} (good input)")
    caught = True
    for label, folder in BAD_INPUTS:
        passed = run(folder)
        caught &= not passed
        print(f"RTL POINTS {'PASS' if passed else 'FAIL'} (bad input: {label})")
    if good and caught:
        print("SELFTEST PASS: the good input passes and every bad input fails")
        return 0
    print("SELFTEST FAIL: " + ("the good input failed" if not good else "a bad input passed"))
    return 1


if __name__ == "__main__":
    sys.exit(main())
