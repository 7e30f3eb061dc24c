#!/usr/bin/env python3
# SLVT share check

import argparse
import re
import sys
import tempfile
from collections import Counter
from pathlib import Path

import used_spares
from check_spares import spare_prefix

ROOT = Path(__file__).resolve().parent.parent
LIMIT_PCT = 28.0
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BAD_INPUTS = [("too many SLVT cells", ROOT / "tests" / "cases" / "bad_inputs" / "slvt_heavy.def"),
              ("a missing layout", ROOT / "build" / "checks" / "slvt" / "missing.def")]


def say(text):
    print(f"slvt: {text}", flush=True)


def def_masters(path):
    """Name and master of every component."""
    masters = []
    inside = False
    declared = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["COMPONENTS"]:
            inside = True
            declared = int(fields[1])
        elif fields[:2] == ["END", "COMPONENTS"]:
            break
        elif inside and fields[:1] == ["-"]:
            masters.append((fields[1].replace("\\", ""), fields[2]))
    if declared is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    if declared != len(masters):
        raise ValueError(f"{path} declares {declared} components and lists {len(masters)}")
    return masters


def verilog_masters(path):
    """Name and master of every instance."""
    body = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(), flags=re.S)
    masters = []
    for statement in body.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            masters.append((match.group(2).lstrip("\\"), match.group(1)))
    if not masters:
        raise ValueError(f"{path} holds no instances")
    return masters


def with_spares(text, prefix, count):
    """DEF text with RVT inverters named as spares added to its components."""
    lines = [f"    - {prefix}{index} INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;" for index in range(count)]
    declared = re.search(r"^COMPONENTS (\d+) ;", text, flags=re.M)
    if not declared or "END COMPONENTS" not in text:
        raise ValueError("the DEF has no COMPONENTS section")
    text = text.replace(declared.group(0), f"COMPONENTS {int(declared.group(1)) + count} ;", 1)
    return text.replace("END COMPONENTS", "\n".join(lines) + "\nEND COMPONENTS", 1)


def check(path, prefix, listed=None):
    path = Path(path)
    say(f"reading {path}")
    is_def = path.suffix.lower() == ".def"
    masters = def_masters(path) if is_def else verilog_masters(path)

    # Hold the list of used spares to the layout; the listed ones count as the design's cells
    listed = listed or {}
    cells_of, nets = used_spares.from_def(path) if is_def else used_spares.from_verilog(path.read_text())
    used, faults = used_spares.judge(listed, cells_of, nets, prefix, path.name, speak=say)
    for fault in faults:
        say(f"FAIL {fault}")
    taken = set(used) & set(listed)

    # Count by threshold flavor, leaving out physical cells, macros and the unused spare cells,
    # which are all RVT and would dilute the share of the design's own cells
    flavors = Counter()
    excluded = Counter()
    spares = Counter()
    for name, master in masters:
        match = STANDARD_CELL.search(master)
        if match and not PHYSICAL_ONLY.match(master):
            if name.startswith(prefix) and name not in taken:
                spares[match.group(1)] += 1
            else:
                flavors[match.group(1)] += 1
        else:
            excluded[master] += 1
    cells = sum(flavors.values())
    if cells == 0:
        raise ValueError(f"{path} holds no standard cells")
    say("counted: standard cells with a logic function, used spares included; not counted: taps, fillers, decaps, "
        "macros and unused spares")
    for flavor, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        say(f"{name:5s} {flavors[flavor]:7d} cells  {100 * flavors[flavor] / cells:5.1f}%")
    say(f"not counted: {', '.join(f'{name} {count}' for name, count in sorted(excluded.items())) or 'none'}")
    say(f"used spares counted: {len(taken)}; unused spare cells set aside: {sum(spares.values())}, of them "
        f"{', '.join(f'{count} {flavor}VT' for flavor, count in sorted(spares.items())) or 'none'}")
    share = 100 * flavors["SL"] / cells
    passed = share <= LIMIT_PCT and not faults
    say(f"SLVT share {share:.1f}% of {cells} cells, limit {LIMIT_PCT:.0f}%")
    return passed


def list_selftest(layout, used_path, settings):
    """The layout passes with its list, and fails with a list that names an unused spare too or
    leaves out a listed one."""
    prefix = spare_prefix(settings)
    try:
        listed = used_spares.read_list(used_path, prefix)
        path = Path(layout)
        cells_of, nets = used_spares.from_def(path) if path.suffix.lower() == ".def" else \
            used_spares.from_verilog(path.read_text())
        used = used_spares.find_used(cells_of, nets, prefix)
    except (OSError, ValueError) as error:
        say(f"cannot run: {error}")
        return False
    idle = sorted(name for name in cells_of if name.startswith(prefix) and name not in used)
    extra = {"master": cells_of[idle[0]], "island": used_spares.island_of(idle[0], prefix), "use": "not in use", "line": 0}
    cases = [(f"a list that also names the unused {idle[0]}", {**listed, idle[0]: extra})]
    if listed:
        first = sorted(listed)[0]
        cases.append((f"a list without {first}", {name: entry for name, entry in listed.items() if name != first}))
    say(f"self-test on {layout} with its list of used spares, which must pass")
    caught = check(layout, prefix, listed)
    print(f"SLVT {'PASS' if caught else 'FAIL'} (the given layout)")
    for label, case in cases:
        passed = check(layout, prefix, case)
        print(f"SLVT {'PASS' if passed else 'FAIL'} (bad input: {label})")
        caught &= not passed
    return caught


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a DEF or a Verilog netlist")
    parser.add_argument("layout", nargs="?", help="DEF (by its suffix) or Verilog netlist")
    parser.add_argument("--settings", required=True, help="settings folder of the part")
    parser.add_argument("--used-spares", help="spares that a metal-only change put to use, one "
                        "'instance master island use' line each")
    parser.add_argument("--selftest", action="store_true", help="run the committed bad inputs, which must fail, and "
                        "with a layout, lists of used spares that do not match it")
    args = parser.parse_args()

    if args.selftest:
        caught = True
        with tempfile.TemporaryDirectory(prefix="check_slvt_") as folder:
            padded = Path(folder) / "slvt_heavy_spares.def"
            padded.write_text(with_spares(BAD_INPUTS[0][1].read_text(), "spare_selftest_", 12))
            inputs = BAD_INPUTS + [("too many SLVT cells beside 12 RVT spares", padded)]
            for label, path in inputs:
                try:
                    passed = check(path, "spare_")
                except (OSError, ValueError) as error:
                    say(f"cannot run: {error}")
                    passed = False
                print(f"SLVT {'PASS' if passed else 'FAIL'} (bad input: {label})")
                caught &= not passed
            if args.layout:
                caught &= list_selftest(args.layout, args.used_spares, args.settings)
        print("SELFTEST PASS: every bad input fails" if caught else "SELFTEST FAIL: a bad input passed")
        return 0 if caught else 1

    if not args.layout:
        parser.error("a DEF or netlist is required")
    try:
        prefix = spare_prefix(args.settings)
        passed = check(args.layout, prefix, used_spares.read_list(args.used_spares, prefix))
    except (OSError, ValueError) as error:
        say(f"cannot run: {error}")
        passed = False
    print("SLVT PASS" if passed else "SLVT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
