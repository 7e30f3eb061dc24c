#!/usr/bin/env python3
# Clock tree insertion and skew check

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
REPORT = ROOT / "build" / "flow" / "reports" / "clock_tree.txt"
CLOCKS = ("core_clk", "cfg_clk")

# cfg_clk's mean insertion may differ from core_clk's by this much, since every crossing between them is timed
# as a single core_clk cycle
MATCH_PS = 30.0

# Skew within each tree, 5% of the core_clk period
SKEW_PS = 47.0

BAD_FOLDER = ROOT / "tests" / "cases" / "bad_inputs"
BAD_INPUTS = [("cfg_clk inserted late", BAD_FOLDER / "clock_tree_late_cfg.txt"),
              ("cfg_clk missing", BAD_FOLDER / "clock_tree_no_cfg.txt"),
              ("a missing report", ROOT / "build" / "checks" / "clock_tree" / "missing.txt")]
LINE = re.compile(r"^clock\s+(\S+)\s+sinks\s+(\d+)\s+min_ps\s+(\S+)\s+mean_ps\s+(\S+)\s+max_ps\s+(\S+)\s*$")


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
    parser.add_argument("--selftest", action="store_true", help="run the committed bad inputs, which must fail")
    args = parser.parse_args()

    inputs = BAD_INPUTS if args.selftest else [("", Path(args.report))]
    results = []
    for label, path in inputs:
        try:
            passed = check(path)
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
