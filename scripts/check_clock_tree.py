#!/usr/bin/env python3
# Clock tree insertion and skew check

import argparse
import re
import sys
from pathlib import Path

import used_spares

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


def check_sinks(base_path, path, added):
    """The registers of both trees together rise from the start layout's by the used spare flops."""
    base = read_report(base_path)
    trees = read_report(path)
    before = sum(base[name]["sinks"] for name in CLOCKS)
    after = sum(trees[name]["sinks"] for name in CLOCKS)
    for name in CLOCKS:
        say(f"{name:8s} {base[name]['sinks']:6d} register clock pins in {base_path}, {trees[name]['sinks']} here")
    fine = after - before == added
    say(f"register clock pins rose by {after - before}, the used spare flops are {added}  {'pass' if fine else 'FAIL'}")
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


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew of the clock trees, from the flow's report after the tree")
    parser.add_argument("--report", default=str(REPORT))
    parser.add_argument("--sram-report", default=str(SRAM_REPORT))
    parser.add_argument("--netlist", help="netlist of the layout, which the list of used spares is held to")
    parser.add_argument("--used-spares", help="spares that a metal-only change put to use, one "
                        "'instance master island use' line each")
    parser.add_argument("--base-report", help="the start layout's report, whose register count must rise by the "
                        "used spare flops")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--selftest", action="store_true", help="run the committed bad inputs, which must fail, and "
                        "with a netlist, a list of used spares that does not match it")
    args = parser.parse_args()
    if args.used_spares and not args.selftest and not (args.netlist and args.base_report):
        parser.error("--used-spares needs --netlist and --base-report")

    inputs = BAD_INPUTS if args.selftest else [("", Path(args.report), Path(args.sram_report))]
    results = []
    for label, path, sram_path in inputs:
        try:
            passed = check(path)
            passed = check_srams(sram_path) and passed
            if args.used_spares and not args.selftest:
                matched, added = check_list(args.netlist, args.used_spares, args.spare_prefix)
                passed = check_sinks(args.base_report, path, added) and matched and passed
        except (OSError, ValueError) as error:
            say(f"cannot run: {error}")
            passed = False
        results.append(passed)
        print(f"CLOCK TREE {'PASS' if passed else 'FAIL'}" + (f" (bad input: {label})" if label else ""))
    if args.selftest:
        caught = not any(results)
        if args.netlist:
            try:
                caught = list_selftest(args.netlist, args.used_spares, args.spare_prefix) and caught
            except (OSError, ValueError) as error:
                say(f"cannot run: {error}")
                caught = False
        print("SELFTEST PASS: every bad input fails" if caught else "SELFTEST FAIL: a bad input passed")
        return 0 if caught else 1
    return 0 if results[0] else 1


if __name__ == "__main__":
    sys.exit(main())
