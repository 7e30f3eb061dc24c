#!/usr/bin/env python3
# Figures of a layout ECO

import argparse
import hashlib
import json
import os
import re
import sys
import tempfile

FILL = re.compile(r"^(FILLER|DECAP)")


class FigureError(Exception):
    pass


def say(text):
    print(f"eco figures: {text}", flush=True)


def sections(path):
    """Statements of the COMPONENTS and NETS sections of a DEF."""
    if not os.path.isfile(path):
        raise FigureError(f"no DEF {path}")
    found = {"COMPONENTS": [], "NETS": []}
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in found and len(words) >= 2:
                    current = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                found[current].append(" ".join(statement))
                statement = []
    if not found["COMPONENTS"]:
        raise FigureError(f"{path} has no components")
    return found


def components(statements):
    cells = {}
    for text in statements:
        match = re.match(r"-\s+(\S+)\s+(\S+)", text)
        if not match:
            raise FigureError(f"unreadable component: {text[:80]}")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        location = (place.group(2), place.group(3), place.group(4)) if place else None
        cells[match.group(1)] = (match.group(2), location)
    return cells


def nets(statements):
    found = {}
    for text in statements:
        match = re.match(r"-\s+(\S+)", text)
        if not match:
            raise FigureError(f"unreadable net: {text[:80]}")
        head, _, routing = text.partition("+ ROUTED")
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
        found[match.group(1)] = (pins, hashlib.sha1(routing.encode()).hexdigest() if routing else None)
    return found


def timing(path):
    figures = {}
    if not os.path.isfile(path):
        raise FigureError(f"no timing summary {path}")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and words[2] == "worst_ps":
                figures[f"{words[0]}_{words[1]}"] = float(words[3])
    if len(figures) != 4:
        raise FigureError(f"{path} lacks the setup and hold slack of both corners")
    return figures


def failing_ends(path):
    """Ends below zero slack in a timing stage's list, by check, corner and pin."""
    if not os.path.isfile(path):
        raise FigureError(f"no list of failing ends {path}")
    ends = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 4:
                raise FigureError(f"{path} line {number} is not 'check corner slack pin'")
            ends[(words[0], words[1], words[3])] = float(words[2])
    return ends


def broken_ends(before, after):
    """Ends that fail after the change and passed before it, or fail by a picosecond more."""
    return sorted(f"{check} {corner} {slack:.1f} {pin}" for (check, corner, pin), slack in after.items()
                  if (check, corner, pin) not in before or slack < before[(check, corner, pin)] - 1.0)


def compare(start_path, final_path):
    start = sections(start_path)
    final = sections(final_path)
    start_cells = components(start["COMPONENTS"])
    final_cells = components(final["COMPONENTS"])
    figures = {}
    lists = {}
    for kind in ("logic", "fill"):
        def wanted(master):
            return bool(FILL.match(master)) == (kind == "fill")

        before = {name: cell for name, cell in start_cells.items() if wanted(cell[0])}
        after = {name: cell for name, cell in final_cells.items() if wanted(cell[0])}
        added = sorted(set(after) - set(before))
        removed = sorted(set(before) - set(after))
        common = set(before) & set(after)
        resized = sorted(name for name in common if before[name][0] != after[name][0])
        moved = sorted(name for name in common if before[name][1] != after[name][1])
        figures.update({f"{kind}_added": len(added), f"{kind}_removed": len(removed),
                        f"{kind}_resized": len(resized), f"{kind}_moved": len(moved)})
        lists.update({f"{kind}_added": added, f"{kind}_removed": removed, f"{kind}_resized": resized,
                      f"{kind}_moved": moved})

    start_nets = nets(start["NETS"])
    final_nets = nets(final["NETS"])
    rerouted = sorted(name for name in set(start_nets) & set(final_nets)
                      if start_nets[name][1] != final_nets[name][1])
    pins_changed = [name for name in rerouted if start_nets[name][0] != final_nets[name][0]]
    figures.update({
        "nets_added": len(set(final_nets) - set(start_nets)),
        "nets_removed": len(set(start_nets) - set(final_nets)),
        "nets_rerouted": len(rerouted),
        "nets_rerouted_pins_changed": len(pins_changed),
        "nets_rerouted_neighbours": len(rerouted) - len(pins_changed),
    })
    figures["nets_changed"] = figures["nets_added"] + figures["nets_removed"] + figures["nets_rerouted"]
    lists["nets_rerouted"] = rerouted
    lists["nets_added"] = sorted(set(final_nets) - set(start_nets))
    lists["nets_removed"] = sorted(set(start_nets) - set(final_nets))
    return figures, lists


def selftest(work):
    header = "VERSION 5.8 ;\nDESIGN top ;\nUNITS DISTANCE MICRONS 1000 ;\n"
    cells = ["- a AND2x2_ASAP7_75t_R + PLACED ( 0 0 ) N ;", "- f FILLER_ASAP7_75t_R + PLACED ( 324 0 ) N ;"]
    net = "- n ( a Y ) ( b A ) + ROUTED M2 ( 10 10 ) ( 20 * ) ;"

    def write(name, cell_lines, net_lines):
        path = os.path.join(work, name)
        with open(path, "w") as handle:
            handle.write(header + f"COMPONENTS {len(cell_lines)} ;\n" + "\n".join(cell_lines) + "\nEND COMPONENTS\n")
            handle.write(f"NETS {len(net_lines)} ;\n" + "\n".join(net_lines) + "\nEND NETS\nEND DESIGN\n")
        return path

    start = write("start.def", cells, [net])
    same = write("same.def", cells, [net])
    moved = write("moved.def", [cells[0].replace("( 0 0 )", "( 54 0 )"), cells[1]], [net])
    rerouted = write("rerouted.def", cells + ["- g BUFx2_ASAP7_75t_R + PLACED ( 600 0 ) N ;"],
                     [net.replace("( 20 * )", "( 30 * )")])
    empty = write("empty.def", [], [])
    failures = []

    def expect(label, good, action):
        try:
            action()
        except FigureError as error:
            if good:
                failures.append(label)
            say(f"selftest {label}: {'FAILED' if good else 'refused as it must be'} ({error})")
            return
        if not good:
            failures.append(label)
        say(f"selftest {label}: {'passed' if good else 'FAILED, a bad input passed'}")

    def unchanged():
        figures, _ = compare(start, same)
        if any(figures.values()):
            raise FigureError(f"figures {figures} of an unchanged layout")

    def counted():
        figures, _ = compare(start, rerouted)
        if (figures["logic_added"], figures["nets_rerouted"], figures["logic_moved"]) != (1, 1, 0):
            raise FigureError(f"figures {figures}")

    expect("unchanged layout", True, unchanged)
    expect("added cell and rerouted net", True, counted)
    expect("moved cell", False, lambda: check(compare(start, moved)[0]))
    expect("layout without cells", False, lambda: compare(start, empty))

    # Check that a metal-only change keeps every cell, fill too, and breaks no end
    refilled = write("refilled.def", [cells[0], cells[1].replace("FILLER_", "FILLERxp5_")], [net])
    expect("metal-only, wires alone", True, lambda: check(compare(start, same)[0], metal_only=True))
    expect("metal-only, added cell", False, lambda: check(compare(start, rerouted)[0], metal_only=True))
    expect("metal-only, resized fill", False, lambda: check(compare(start, refilled)[0], metal_only=True))
    ends = os.path.join(work, "ends.txt")
    with open(ends, "w") as handle:
        handle.write("hold fast -3.0 u_a/D\n")
    worse = os.path.join(work, "worse.txt")
    with open(worse, "w") as handle:
        handle.write("hold fast -3.0 u_a/D\nsetup slow -0.5 u_b/D\n")

    def unbroken():
        if broken_ends(failing_ends(ends), failing_ends(ends)):
            raise FigureError("an unchanged end counts as broken")

    def broken():
        found = broken_ends(failing_ends(ends), failing_ends(worse))
        if found:
            raise FigureError(f"broken ends {found}")

    expect("ends unchanged", True, unbroken)
    expect("end broken", False, broken)
    if failures:
        say(f"selftest failed: {', '.join(failures)}")
        return 1
    say("selftest passed: good layouts pass, and every bad input is refused")
    return 0


def check(figures, metal_only=False):
    if figures["logic_moved"] > 0:
        raise FigureError(f"{figures['logic_moved']} cells of the start layout moved")
    if metal_only:
        changed = [f"{figures[key]} {key.replace('_', ' ')}" for key in sorted(figures)
                   if key.split("_")[0] in ("logic", "fill") and figures[key] > 0]
        if changed:
            raise FigureError(f"a metal-only change altered cells: {', '.join(changed)}")


def main():
    parser = argparse.ArgumentParser(description="Compare an ECO's layout with its start and gather its timing.")
    parser.add_argument("--start", help="DEF of the start layout")
    parser.add_argument("--final", help="DEF after the ECO")
    parser.add_argument("--reports", help="folder of the timing summaries LABEL_before_* and LABEL_after_*")
    parser.add_argument("--label", help="name of the change, which starts the names of the timing summaries")
    parser.add_argument("--json")
    parser.add_argument("--text")
    parser.add_argument("--metal-only", action="store_true",
                        help="fail on any cell added, removed, resized or moved, fill included, and on any end "
                        "that fails after the change and passed before")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    if args.selftest:
        return selftest(tempfile.mkdtemp(prefix="eco_figures_"))
    if not (args.start and args.final and args.reports and args.label and args.json and args.text):
        parser.error("--start, --final, --reports, --label, --json and --text are needed")
    try:
        figures, lists = compare(args.start, args.final)
        slack = {}
        for stage in ("before", "after"):
            for mode in ("func", "shift"):
                slack[f"{stage}_{mode}"] = timing(os.path.join(args.reports, f"{args.label}_{stage}_{mode}_timing.txt"))
        broken = []
        if args.metal_only:
            for mode in ("func", "shift"):
                broken += [f"{mode} {end}" for end in broken_ends(
                    failing_ends(os.path.join(args.reports, f"{args.label}_before_{mode}_ends.txt")),
                    failing_ends(os.path.join(args.reports, f"{args.label}_after_{mode}_ends.txt")))]
            lists["ends_broken"] = broken
    except FigureError as error:
        say(f"FAILED: {error}")
        return 1

    lines = ["ECO figures", "", f"start {args.start}", f"final {args.final}", "",
             "Cells      added  removed  resized  moved"]
    for kind in ("logic", "fill"):
        lines.append(f"{kind:8s} {figures[kind + '_added']:7d} {figures[kind + '_removed']:8d} "
                     f"{figures[kind + '_resized']:8d} {figures[kind + '_moved']:6d}")
    lines += ["", f"Nets added {figures['nets_added']}, removed {figures['nets_removed']}, rerouted "
              f"{figures['nets_rerouted']} ({figures['nets_rerouted_pins_changed']} with changed pins, "
              f"{figures['nets_rerouted_neighbours']} neighbours), {figures['nets_changed']} in all", "",
              "Worst slack, ps     before    after"]
    for mode in ("func", "shift"):
        for key in ("setup_slow", "setup_fast", "hold_slow", "hold_fast"):
            lines.append(f"{mode:5s} {key:12s} {slack['before_' + mode][key]:8.1f} {slack['after_' + mode][key]:8.1f}")
    lines += ["", "Logic cells added:"] + [f"  {name}" for name in lists["logic_added"]]
    lines += ["", "Logic cells removed:"] + [f"  {name}" for name in lists["logic_removed"]]
    lines += ["", "Nets rerouted:"] + [f"  {name}" for name in lists["nets_rerouted"]]
    if args.metal_only:
        lines += ["", "Ends broken by the change:"] + [f"  {end}" for end in broken]
    with open(args.text, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.json, "w") as handle:
        json.dump({"figures": figures, "slack_ps": slack, "lists": lists}, handle, indent=1)
    print("\n".join(lines[:lines.index("Logic cells added:") - 1]))
    try:
        check(figures, args.metal_only)
        if args.metal_only and broken:
            raise FigureError(f"{len(broken)} ends fail that passed before the change, first {broken[0]}")
    except FigureError as error:
        say(f"FAILED: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
