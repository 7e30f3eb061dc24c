#!/usr/bin/env python3
# Clock tree insertion and skew check

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
REPORT = ROOT / "build" / "flow" / "reports" / "clock_tree.txt"
SRAM_REPORT = ROOT / "build" / "flow" / "reports" / "final_sram_advance.txt"
CLOCKS = ("core_clk", "cfg_clk")

# cfg_clk's mean insertion may differ from core_clk's by this much, since every crossing between them is timed
# as a single core_clk cycle
MATCH_PS = 30.0

# Skew within each tree, 5% of the core_clk period
SKEW_PS = 47.0

# Each SRAM clock pin runs ahead of the register mean by the planned 50 ps, within 20 ps, which
# keeps the SRAM inputs' hold covered and gives their reads the same time
SRAM_COUNT = 8
SRAM_ADVANCE_PS = (50.0, 20.0)

BAD_FOLDER = ROOT / "tests" / "cases" / "bad_inputs"
GOOD_SRAM = BAD_FOLDER / "sram_advance_reference.txt"
GOOD_TREE = BAD_FOLDER / "clock_tree_reference.txt"
BAD_INPUTS = [("cfg_clk inserted late", BAD_FOLDER / "clock_tree_late_cfg.txt", GOOD_SRAM),
              ("cfg_clk missing", BAD_FOLDER / "clock_tree_no_cfg.txt", GOOD_SRAM),
              ("a missing report", ROOT / "build" / "checks" / "clock_tree" / "missing.txt", GOOD_SRAM),
              ("bank pair 0 clocked 19 ps ahead", GOOD_TREE, BAD_FOLDER / "sram_advance_short.txt"),
              ("an SRAM missing", GOOD_TREE, BAD_FOLDER / "sram_advance_seven.txt")]
LINE = re.compile(r"^clock\s+(\S+)\s+sinks\s+(\d+)\s+min_ps\s+(\S+)\s+mean_ps\s+(\S+)\s+max_ps\s+(\S+)\s*$")
SRAM_LINE = re.compile(r"^(\S+)\s+advance_ps\s+(-?[0-9.]+)\s*$")


def say(text):
    print(f"clock tree: {text}", flush=True)


def read_report(path):
    trees = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = LINE.match(line)
        if not match:
            raise ValueError(f"{path} line {number} is not 'clock NAME sinks N min_ps X mean_ps Y max_ps Z': {line!r}")
        name, sinks = match.group(1), int(match.group(2))
        low, mean, high = (float(value) for value in match.group(3, 4, 5))
        if name in trees:
            raise ValueError(f"{path} lists {name} twice")
        if sinks == 0 or not low <= mean <= high:
            raise ValueError(f"{path} line {number} has no sinks or min, mean and max out of order")
        trees[name] = {"sinks": sinks, "min": low, "mean": mean, "max": high}
    missing = [name for name in CLOCKS if name not in trees]
    if missing:
        raise ValueError(f"{path} has no line for {missing}")
    return trees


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


def check_srams(path):
    say(f"reading {path}")
    passed = True
    for name, advance in sorted(read_sram_report(path).items()):
        fine = abs(advance - SRAM_ADVANCE_PS[0]) <= SRAM_ADVANCE_PS[1]
        passed &= fine
        say(f"SRAM {name} clocked {advance:.1f} ps ahead of the register mean "
            f"({SRAM_ADVANCE_PS[0]:.0f} +- {SRAM_ADVANCE_PS[1]:.0f})  {'pass' if fine else 'FAIL'}")
    return passed


def check(path):
    say(f"reading {path}")
    trees = read_report(path)
    passed = True
    for name in CLOCKS:
        tree = trees[name]
        skew = tree["max"] - tree["min"]
        fine = skew <= SKEW_PS
        passed &= fine
        say(f"{name:8s} {tree['sinks']:6d} register clock pins, insertion {tree['min']:.1f} to {tree['max']:.1f} ps, "
            f"mean {tree['mean']:.1f} ps, skew {skew:.1f} ps (at most {SKEW_PS:.0f})  {'pass' if fine else 'FAIL'}")
    offset = trees["cfg_clk"]["mean"] - trees["core_clk"]["mean"]
    fine = abs(offset) <= MATCH_PS
    passed &= fine
    say(f"cfg_clk mean insertion {offset:+.1f} ps from core_clk's (within {MATCH_PS:.0f})  {'pass' if fine else 'FAIL'}")
    spread = max(tree["max"] for tree in trees.values()) - min(tree["min"] for tree in trees.values())
    say(f"both trees together span {spread:.1f} ps (not judged)")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew of the clock trees, from the flow's report after the tree")
    parser.add_argument("--report", default=str(REPORT))
    parser.add_argument("--sram-report", default=str(SRAM_REPORT))
    parser.add_argument("--selftest", action="store_true", help="run the committed bad inputs, which must fail")
    args = parser.parse_args()

    inputs = BAD_INPUTS if args.selftest else [("", Path(args.report), Path(args.sram_report))]
    results = []
    for label, path, sram_path in inputs:
        try:
            passed = check(path)
            passed = check_srams(sram_path) and passed
        except (OSError, ValueError) as error:
            say(f"cannot run: {error}")
            passed = False
        results.append(passed)
        print(f"CLOCK TREE {'PASS' if passed else 'FAIL'}" + (f" (bad input: {label})" if label else ""))
    if args.selftest:
        caught = not any(results)
        print("SELFTEST PASS: every bad input fails" if caught else "SELFTEST FAIL: a bad input passed")
        return 0 if caught else 1
    return 0 if results[0] else 1


if __name__ == "__main__":
    sys.exit(main())
