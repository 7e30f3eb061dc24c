#!/usr/bin/env python3
# Good reference and bad inputs of the clock tree check

import argparse
import sys
from pathlib import Path

FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases" / "bad_inputs"
RELEASE = FOLDER / "clock_tree_release30.txt"

# Figures of release 3.0's report that miss a bound, put within it for the good reference, by the
# start of their line
REFERENCE_FIGURES = {
    "clock core_clk slow all": {"min_ps": "271.3"},
    "clock core_clk slow outside": {"min_ps": "290.0"},
    "clock core_clk typical all": {"min_ps": "192.4"},
    "clock core_clk typical outside": {"min_ps": "195.0"},
    "branch fill_gates_7 slow": {"min_ps": "-40.9", "mean_ps": "-40.3", "max_ps": "-39.4"},
    "branch fill_registers slow": {"min_ps": "-27.0", "mean_ps": "-27.0", "max_ps": "-27.0"},
    "branch kern_registers slow": {"min_ps": "-20.0", "mean_ps": "-20.0", "max_ps": "-20.0"},
    "branch kern_registers typical": {"min_ps": "-20.0", "mean_ps": "-20.0", "max_ps": "-20.0"},
    "branch out_registers slow": {"min_ps": "-20.0", "mean_ps": "-20.0", "max_ps": "-20.0"},
    "branch out_registers typical": {"min_ps": "-20.0", "mean_ps": "-20.0", "max_ps": "-20.0"},
}

# Each bad input: the reference with one change, as new figures by line start, lines left out or a
# line added
BAD_INPUTS = {
    "clock_tree_late_cfg.txt": ("cfg_clk 40 ps later than core_clk at SS", {
        "clock cfg_clk slow all": {"min_ps": "349.2", "mean_ps": "351.9", "max_ps": "355.5"},
        "clock cfg_clk slow outside": {"min_ps": "349.2", "mean_ps": "351.9", "max_ps": "355.5"}}, (), None),
    "clock_tree_no_cfg.txt": ("the cfg_clk lines left out", {}, ("clock cfg_clk",), None),
    "clock_tree_port_early.txt": ("a fill_gates_7 register 45 ps ahead of the mean at SS", {
        "branch fill_gates_7 slow": {"min_ps": "-45.0"}}, (), None),
    "clock_tree_branch_off.txt": ("kern_registers 38 ps ahead at SS, 30 ps from its advance", {
        "branch kern_registers slow": {"min_ps": "-38.0", "mean_ps": "-38.0", "max_ps": "-38.0"}}, (), None),
    "clock_tree_least_late.txt": ("fill_gates_4's latest register 5 ps after the mean at FF", {
        "branch fill_gates_4 fast": {"max_ps": "5.0"}}, (), None),
    "clock_tree_skew.txt": ("core_clk outside the branches from 279.0 ps at SS, a skew of 55 ps", {
        "clock core_clk slow outside": {"min_ps": "279.0"}}, (), None),
    "clock_tree_insertion.txt": ("core_clk outside the branches at a mean of 335 ps at SS", {
        "clock core_clk slow outside": {"min_ps": "300.0", "mean_ps": "335.0", "max_ps": "340.0"}}, (), None),
    "clock_tree_no_fast.txt": ("the fast corner's lines left out", {}, ("clock core_clk fast", "clock cfg_clk fast",
                                                                           "branch * fast"), None),
    "clock_tree_no_branch.txt": ("the out_gates_0 lines left out", {}, ("branch out_gates_0",), None),
    "clock_tree_stale.txt": ("kern_gates_0 written against an advance of 12 ps at SS", {
        "branch kern_gates_0 slow": {"advance_ps": "12.0"}}, (), None),
    "clock_tree_unparsed.txt": ("a line of the report before release 3.1", {}, (),
                                "clock core_clk sinks 4446 min_ps 260.8 mean_ps 312.2 max_ps 334.0"),
}


def starts(line, start):
    """Whether a line begins with the given words, where '*' stands for any one word."""
    words = line.split()
    wanted = start.split()
    return len(words) >= len(wanted) and all(want in ("*", word) for want, word in zip(wanted, words))


def edit(lines, figures, left_out, added):
    result = []
    for line in lines:
        if any(starts(line, start) for start in left_out):
            continue
        for start, fields in figures.items():
            if starts(line, start):
                words = line.split()
                for key, value in fields.items():
                    words[words.index(key) + 1] = value
                line = " ".join(words)
        result.append(line)
    if added:
        result.append(added)
    return result


def body(path):
    return [line for line in path.read_text().splitlines() if line and not line.startswith("#")]


def cases():
    """The text of every file, by name."""
    reference = edit(body(RELEASE), REFERENCE_FIGURES, (), None)
    files = {"clock_tree_reference.txt": ["# Made by scripts/clock_tree_cases.py from clock_tree_release30.txt, the "
                                          "final stage's report on release 3.0's layout, with the figures that miss a "
                                          "bound put within it", *reference]}
    for name, (change, figures, left_out, added) in BAD_INPUTS.items():
        files[name] = [f"# Made by scripts/clock_tree_cases.py from clock_tree_reference.txt: {change}",
                       *edit(reference, figures, left_out, added)]
    return {name: "\n".join(lines) + "\n" for name, lines in files.items()}


def main():
    parser = argparse.ArgumentParser(description="Write or check the clock tree check's reference and bad inputs")
    parser.add_argument("--check", action="store_true", help="compare the committed files with a fresh run")
    args = parser.parse_args()
    stale = []
    for name, text in cases().items():
        path = FOLDER / name
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(name)
        else:
            path.write_text(text)
            print(f"clock tree cases: wrote {path}")
    if args.check:
        print(f"clock tree cases: {', '.join(stale)} differ from a fresh run" if stale
              else "clock tree cases: every file matches a fresh run")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
