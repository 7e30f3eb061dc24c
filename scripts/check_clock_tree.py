#!/usr/bin/env python3
# Clock tree insertion, skew and port branch check

import argparse
import re
import subprocess
import sys
from pathlib import Path

import used_spares

ROOT = Path(__file__).resolve().parent.parent
REPORT = ROOT / "build" / "flow" / "reports" / "final_clock_tree.txt"
SRAM_REPORT = ROOT / "build" / "flow" / "reports" / "final_sram_advance.txt"
READER = ROOT / "flow" / "read_settings.tcl"
CLOCKS = ("core_clk", "cfg_clk")
REFERENCE_CLOCK = "core_clk"

# The final stage times these corners, and the report must give each of them
CORNERS = ("slow", "typical", "fast")

# Release 2.1's bounds on each tree, for the registers outside the port branches
SKEW_PS = 47.0
INSERTION_PS = 330.0

# cfg_clk's mean insertion may differ from core_clk's by this much, since every crossing between them is timed
# as a single core_clk cycle
MATCH_PS = 30.0

# Every port register stays within 5% of the core_clk period of the register mean. The report gives late
# arrivals, as clock_arrivals does, which put a port register further from the mean than the midpoint of early
# and late that the port branch report takes.
PORT_BOUND_PS = 41.7

# A branch's latest register may miss its advance by this much. A larger miss is as large as the advances
# themselves, and the port budgets, which count on the advance, no longer describe the branch. The gate
# branches of the ports in port_early_gates take their advance as the least one and are held to that side alone.
BRANCH_TOLERANCE_PS = 15.0

SRAM_COUNT = 8

BAD_FOLDER = ROOT / "tests" / "cases" / "bad_inputs"
GOOD_SRAM = BAD_FOLDER / "sram_advance_reference.txt"
GOOD_TREE = BAD_FOLDER / "clock_tree_reference.txt"
BAD_INPUTS = [("release 3.0's layout", BAD_FOLDER / "clock_tree_release30.txt", GOOD_SRAM, "skew"),
              ("cfg_clk inserted late", BAD_FOLDER / "clock_tree_late_cfg.txt", GOOD_SRAM, "match"),
              ("cfg_clk missing", BAD_FOLDER / "clock_tree_no_cfg.txt", GOOD_SRAM, "unreadable"),
              ("a missing report", ROOT / "build" / "checks" / "clock_tree" / "missing.txt", GOOD_SRAM, "unreadable"),
              ("a port register 45 ps ahead", BAD_FOLDER / "clock_tree_port_early.txt", GOOD_SRAM, "port bound"),
              ("a register branch 30 ps from its advance", BAD_FOLDER / "clock_tree_branch_off.txt", GOOD_SRAM, "advance"),
              ("a gate branch later than its least advance", BAD_FOLDER / "clock_tree_least_late.txt", GOOD_SRAM,
               "advance"),
              ("skew outside the branches 55 ps", BAD_FOLDER / "clock_tree_skew.txt", GOOD_SRAM, "skew"),
              ("mean insertion 335 ps", BAD_FOLDER / "clock_tree_insertion.txt", GOOD_SRAM, "insertion"),
              ("the fast corner missing", BAD_FOLDER / "clock_tree_no_fast.txt", GOOD_SRAM, "unreadable"),
              ("a branch missing", BAD_FOLDER / "clock_tree_no_branch.txt", GOOD_SRAM, "unreadable"),
              ("a branch written against another advance", BAD_FOLDER / "clock_tree_stale.txt", GOOD_SRAM, "stale"),
              ("a line of the earlier format", BAD_FOLDER / "clock_tree_unparsed.txt", GOOD_SRAM, "unreadable"),
              ("bank pair 0 clocked 19 ps ahead", GOOD_TREE, BAD_FOLDER / "sram_advance_short.txt", "sram band"),
              ("an SRAM missing", GOOD_TREE, BAD_FOLDER / "sram_advance_seven.txt", "unreadable")]

NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"
CLOCK_LINE = re.compile(rf"^clock (\S+) (\S+) (all|outside) registers (\d+) min_ps ({NUMBER}) mean_ps ({NUMBER}) "
                        rf"max_ps ({NUMBER})$")
BRANCH_LINE = re.compile(rf"^branch (\S+) (\S+) registers (\d+) min_ps ({NUMBER}) mean_ps ({NUMBER}) max_ps ({NUMBER}) "
                         rf"advance_ps ({NUMBER}|none) kind (aim|least)$")
SRAM_LINE = re.compile(r"^(\S+)\s+advance_ps\s+(-?[0-9.]+)\s*$")


def say(text):
    print(f"clock tree: {text}", flush=True)


def run_tcl(script):
    """Standard output of a Tcl script in tclsh."""
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise ValueError(f"tclsh failed: {result.stderr.strip()}")
    return result.stdout


def read_branch_settings(folder):
    """Branches of the tree stage's settings: {name: (kind, {corner: advance or None})}."""
    text = run_tcl(f"""
        source {{{READER}}}
        read_settings cts {{{folder}}}
        foreach {{port groups registers gate_advance register_advance}} $port_branches {{
            set kind [expr {{$port in $port_early_gates ? "least" : "aim"}}]
            for {{set index 0}} {{$index < [llength $groups]}} {{incr index}} {{
                puts [list ${{port}}_gates_$index $kind {{*}}$gate_advance]
            }}
            puts [list ${{port}}_registers aim {{*}}$register_advance]
        }}
    """)
    branches = {}
    for line in text.splitlines():
        name, kind, *values = line.split()
        if len(values) == 1:
            advances = {corner: float(values[0]) for corner in CORNERS}
        elif values and len(values) % 2 == 0:
            given = dict(zip(values[::2], (float(value) for value in values[1::2])))
            advances = {corner: given.get(corner) for corner in CORNERS}
        else:
            raise ValueError(f"branch {name} has the advance {values} in the settings")
        branches[name] = (kind, advances)
    if not branches:
        raise ValueError(f"{folder}/cts.tcl gives no port branches")
    return branches


def read_sram_band(folder):
    """Centre and half-width of the SRAM advance band, from the checks' settings."""
    values = run_tcl(f"source {{{READER}}}\nread_settings checks {{{folder}}}\nputs $sram_advance_band\n").split()
    if len(values) != 2:
        raise ValueError(f"sram_advance_band is {values}, not a centre and a half-width")
    return float(values[0]), float(values[1])


def read_report(path):
    """Clock and branch figures of the final stage's report, every corner and clock present."""
    clocks = {}
    branches = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        clock = CLOCK_LINE.match(line)
        branch = BRANCH_LINE.match(line)
        if not (clock or branch):
            raise ValueError(f"{path} line {number} is neither a clock nor a branch line: {line!r}")
        match = clock or branch
        count = int(match.group(4 if clock else 3))
        low, mean, high = (float(value) for value in match.group(*((5, 6, 7) if clock else (4, 5, 6))))
        if count == 0 or not low <= mean <= high:
            raise ValueError(f"{path} line {number} has no registers or min, mean and max out of order")
        figures = {"count": count, "min": low, "mean": mean, "max": high}
        if clock:
            key = clock.group(1, 2, 3)
            table = clocks
        else:
            key = branch.group(1, 2)
            advance = branch.group(7)
            figures.update(advance=None if advance == "none" else float(advance), kind=branch.group(8))
            table = branches
        if key[1] not in CORNERS:
            raise ValueError(f"{path} line {number} names the corner {key[1]}, not one of {CORNERS}")
        if key in table:
            raise ValueError(f"{path} gives {' '.join(key)} twice")
        table[key] = figures
    missing = [f"{clock} {corner} {kind}" for corner in CORNERS for clock in CLOCKS for kind in ("all", "outside")
               if (clock, corner, kind) not in clocks]
    if missing:
        raise ValueError(f"{path} has no line for {', '.join(missing)}")
    return clocks, branches


def expected_from_report(path):
    """Branches of a report with their kind and advances, which the self-test holds its bad inputs to."""
    _, branches = read_report(path)
    expected = {}
    for (name, corner), figures in branches.items():
        expected.setdefault(name, (figures["kind"], {}))[1][corner] = figures["advance"]
    return expected


def read_sram_report(path):
    advances = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = SRAM_LINE.match(line)
        if not match:
            raise ValueError(f"{path} line {number} is not 'NAME advance_ps X': {line!r}")
        advances[match.group(1).replace("\\", "")] = float(match.group(2))
    if len(advances) != SRAM_COUNT:
        raise ValueError(f"{path} lists {len(advances)} SRAMs, expected {SRAM_COUNT}")
    return advances


def judge(failures, tag, fine, text):
    say(f"{text}  {'pass' if fine else 'FAIL'}")
    if not fine:
        failures.append(tag)


def check_srams(path, band):
    say(f"reading {path}")
    centre, width = band
    failures = []
    for name, advance in sorted(read_sram_report(path).items()):
        judge(failures, "sram band", abs(advance - centre) <= width,
              f"SRAM {name} clocked {advance:.1f} ps ahead of the register mean ({centre:.0f} +- {width:.0f})")
    return failures


def advance_text(advance):
    return "none" if advance is None else f"{advance:.1f}"


def same_advance(written, setting):
    """An advance as the report writes it, to 0.1 ps, against the setting."""
    if written is None or setting is None:
        return written is setting
    return abs(written - setting) <= 0.051


def check_branch(failures, name, corner, figures, kind, advance):
    """A branch's registers against the port bound, and its latest register against the advance."""
    reach = max(abs(figures["min"]), abs(figures["max"]))
    text = (f"{name:16s} {corner:7s} {figures['count']:4d} registers {figures['min']:6.1f} to {figures['max']:6.1f} ps "
            f"from the mean")
    judge(failures, "port bound", reach <= PORT_BOUND_PS, f"{text}, each within {PORT_BOUND_PS}")
    if advance is None:
        say(f"{name:16s} {corner:7s} no advance in the settings, latest register not judged")
        return
    if kind == "least":
        fine = figures["max"] <= -advance + BRANCH_TOLERANCE_PS
        rule = f"at least {advance:.1f} ps ahead, {BRANCH_TOLERANCE_PS:.0f} allowed"
    else:
        fine = abs(figures["max"] + advance) <= BRANCH_TOLERANCE_PS
        rule = f"{advance:.1f} ps ahead +- {BRANCH_TOLERANCE_PS:.0f}"
    judge(failures, "advance", fine, f"{name:16s} {corner:7s} latest register {0.0 - figures['max']:.1f} ps ahead ({rule})")


def check(path, expected):
    """Judge the report against the bounds. Returns the tags of the failed judgments."""
    say(f"reading {path}")
    clocks, branches = read_report(path)
    unknown = sorted({name for name, _ in branches} - set(expected))
    if unknown:
        raise ValueError(f"{path} gives branches that the settings lack: {', '.join(unknown)}")
    missing = [f"{name} {corner}" for name in expected for corner in CORNERS if (name, corner) not in branches]
    if missing:
        raise ValueError(f"{path} has no line for the branches {', '.join(missing)}")
    failures = []
    for corner in CORNERS:

        # Registers outside the branches
        for clock in CLOCKS:
            tree = clocks[(clock, corner, "outside")]
            skew = tree["max"] - tree["min"]
            judge(failures, "skew", skew <= SKEW_PS,
                  f"{clock:8s} {corner:7s} {tree['count']:5d} registers outside the port branches, "
                  f"{tree['min']:.1f} to {tree['max']:.1f} ps, skew {skew:.1f} ps (at most {SKEW_PS:.0f})")
            judge(failures, "insertion", tree["mean"] <= INSERTION_PS,
                  f"{clock:8s} {corner:7s} mean insertion {tree['mean']:.1f} ps (at most {INSERTION_PS:.0f})")

        # Every register is counted once
        total = sum(clocks[(clock, corner, "all")]["count"] for clock in CLOCKS)
        parts = (sum(clocks[(clock, corner, "outside")]["count"] for clock in CLOCKS)
                 + sum(figures["count"] for (name, at), figures in branches.items() if at == corner))
        if total != parts:
            raise ValueError(f"{path} at {corner}: {total} registers, but {parts} outside and in the branches")

        offset = clocks[("cfg_clk", corner, "all")]["mean"] - clocks[(REFERENCE_CLOCK, corner, "all")]["mean"]
        judge(failures, "match", abs(offset) <= MATCH_PS,
              f"cfg_clk  {corner:7s} mean insertion {offset:+.1f} ps from core_clk's (within {MATCH_PS:.0f})")

        # Port branches against the register mean
        for name, (kind, advances) in expected.items():
            figures = branches[(name, corner)]
            advance = advances.get(corner)
            if figures["kind"] != kind or not same_advance(figures["advance"], advance):
                judge(failures, "stale", False, f"{name:16s} {corner:7s} written against the advance "
                      f"{advance_text(figures['advance'])} ({figures['kind']}), the settings give "
                      f"{advance_text(advance)} ({kind})")
            check_branch(failures, name, corner, figures, kind, advance)
    return failures


def check_sinks(base_path, path, added):
    """The registers of both trees together rise from the start layout's by the used spare flops."""
    counts = []
    for report in (base_path, path):
        clocks, _ = read_report(report)
        counts.append({name: clocks[(name, CORNERS[0], "all")]["count"] for name in CLOCKS})
    for name in CLOCKS:
        say(f"{name:8s} {counts[0][name]:6d} register clock pins in {base_path}, {counts[1][name]} here")
    rise = sum(counts[1].values()) - sum(counts[0].values())
    fine = rise == added
    say(f"register clock pins rose by {rise}, the used spare flops are {added}  {'pass' if fine else 'FAIL'}")
    return fine


def check_list(netlist, list_path, prefix, listed=None):
    """Faults of the used spares' list against the netlist, and the number of listed flops."""
    listed = used_spares.read_list(list_path, prefix) if listed is None else listed
    masters, nets = used_spares.from_verilog(Path(netlist).read_text())
    used, faults = used_spares.judge(listed, masters, nets, prefix, Path(netlist).name, speak=say)
    for fault in faults:
        say(f"FAIL {fault}")
    return not faults, len(used_spares.flops(listed))


def list_selftest(netlist, list_path, prefix):
    """The given list passes, and a list that also names an unused spare flop fails, as does a
    listed flop without its register in the report."""
    listed = used_spares.read_list(list_path, prefix)
    masters, nets = used_spares.from_verilog(Path(netlist).read_text())
    used = used_spares.find_used(masters, nets, prefix)
    idle = sorted(name for name, master in masters.items() if name.startswith(prefix) and name not in used
                  and used_spares.FLOP.match(master))
    if not idle:
        raise ValueError(f"{netlist} has no unused spare flop")
    extra = {"master": masters[idle[0]], "island": used_spares.island_of(idle[0], prefix), "use": "not in use", "line": 0}
    results = []
    passed, _ = check_list(netlist, list_path, prefix, listed)
    print(f"CLOCK TREE {'PASS' if passed else 'FAIL'} (the list of used spares)")
    caught = passed
    passed, _ = check_list(netlist, list_path, prefix, {**listed, idle[0]: extra})
    print(f"CLOCK TREE {'PASS' if passed else 'FAIL'} (bad input: a list that also names the unused {idle[0]})")
    results.append(passed)
    passed = check_sinks(GOOD_TREE, GOOD_TREE, 1)
    print(f"CLOCK TREE {'PASS' if passed else 'FAIL'} (bad input: one used spare flop and no register more)")
    results.append(passed)
    return caught and not any(results)


def run(path, sram_path, expected, band, spares=None):
    """Every judgment of one report and its SRAM report. Returns the tags of the failures."""
    try:
        failures = check(path, expected)
        failures += check_srams(sram_path, band)
        if spares:
            matched, added = check_list(spares.netlist, spares.used_spares, spares.spare_prefix)
            if not (check_sinks(spares.base_report, path, added) and matched):
                failures.append("spares")
    except (OSError, ValueError, subprocess.SubprocessError) as error:
        say(f"cannot run: {error}")
        failures = ["unreadable"]
    return failures


def selftest(band):
    """The good reference passes, and each bad input fails for its own reason. The bad inputs are held to
    the reference's branches rather than the settings, which change with the design."""
    try:
        expected = expected_from_report(GOOD_TREE)
    except (OSError, ValueError) as error:
        say(f"cannot run: {error}")
        return False
    failures = run(GOOD_TREE, GOOD_SRAM, expected, band)
    print(f"CLOCK TREE {'FAIL' if failures else 'PASS'} (the good reference)")
    caught = not failures
    for label, path, sram_path, reason in BAD_INPUTS:
        failures = run(path, sram_path, expected, band)
        fine = reason in failures
        caught &= fine
        print(f"CLOCK TREE {'FAIL' if failures else 'PASS'} (bad input: {label}), "
              f"{'failed on' if fine else 'but not on'} {reason}")
    return caught


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew of the clock trees and the port branches, "
                                     "from the final stage's report")
    parser.add_argument("--report", default=str(REPORT))
    parser.add_argument("--sram-report", default=str(SRAM_REPORT))
    parser.add_argument("--settings", required=True, help="settings folder of the part, which gives the port "
                        "branches and the SRAM advance band")
    parser.add_argument("--netlist", help="netlist of the layout, which the list of used spares is held to")
    parser.add_argument("--used-spares", help="spares that a metal-only change put to use, one "
                        "'instance master island use' line each")
    parser.add_argument("--base-report", help="the start layout's report, whose register count must rise by the "
                        "used spare flops")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--selftest", action="store_true", help="run the good reference, which must pass, and the "
                        "committed bad inputs, which must fail, and with a netlist, a list of used spares that does "
                        "not match it")
    args = parser.parse_args()
    if args.used_spares and not args.selftest and not (args.netlist and args.base_report):
        parser.error("--used-spares needs --netlist and --base-report")

    try:
        band = read_sram_band(args.settings)
        expected = None if args.selftest else read_branch_settings(args.settings)
    except (OSError, ValueError, subprocess.SubprocessError) as error:
        say(f"cannot read the settings: {error}")
        print("SELFTEST FAIL: the settings cannot be read" if args.selftest else "CLOCK TREE FAIL")
        return 1

    if args.selftest:
        caught = selftest(band)
        if args.netlist:
            try:
                caught = list_selftest(args.netlist, args.used_spares, args.spare_prefix) and caught
            except (OSError, ValueError) as error:
                say(f"cannot run: {error}")
                caught = False
        print("SELFTEST PASS: the good reference passes and every bad input fails for its reason" if caught
              else "SELFTEST FAIL: the good reference failed or a bad input passed")
        return 0 if caught else 1

    failures = run(Path(args.report), Path(args.sram_report), expected, band, args if args.used_spares else None)
    print(f"CLOCK TREE {'FAIL' if failures else 'PASS'}" + (f" ({', '.join(sorted(set(failures)))})" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
