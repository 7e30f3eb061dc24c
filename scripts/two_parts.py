#!/usr/bin/env python3
# Two parts of the block at one chip

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "flow" / "two_parts.tcl"
FIXTURE = ROOT / "tests" / "handoff" / "rename_part.py"
VIEWS = (".lef", "_SS.lib", "_FF.lib", ".gds", ".v")
DIE_LAYER = (235, 0)
SRAM_CELLS = ("fakeram7_256x256", "fakeram7_64x256")
SESSION_SECONDS = 600

results = []


def say(text):
    print(f"two parts: {text}", flush=True)


def check(name, passed, detail):
    results.append(bool(passed))
    say(f"{'pass' if passed else 'FAIL'}  {name}: {detail}")
    return passed


def view(part, suffix):
    folder, cell = part
    return Path(folder) / f"{cell}{suffix}"


def check_files(parts):
    missing = [str(view(part, suffix)) for part in parts for suffix in VIEWS
               if not view(part, suffix).is_file() or view(part, suffix).stat().st_size == 0]
    check("views", not missing, "all present" if not missing else f"missing or empty: {', '.join(missing)}")
    return not missing


def check_netlists(parts):
    for part in parts:
        path = view(part, ".v")
        modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", path.read_text(), re.M)
        check(f"netlist of {part[1]}", modules == [part[1]], f"modules {modules} in {path}")


def run_session(parts, arguments):
    """LEF and Liberty of both parts in one session of the layout tool, listed in a report."""
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    report = work / "session.txt"
    report.unlink(missing_ok=True)
    environment = dict(os.environ,
                       TWO_PARTS_TECH_LEF=str(Path(arguments.tech_lef).resolve()),
                       TWO_PARTS_LEFS=" ".join(str(view(part, ".lef").resolve()) for part in parts),
                       TWO_PARTS_LIBERTY=" ".join(str(view(part, suffix).resolve())
                                                  for part in parts for suffix in ("_SS.lib", "_FF.lib")),
                       TWO_PARTS_REPORT=str(report.resolve()))
    command = shlex.split(arguments.layout_run) + [str(SESSION)]
    say(f"session: {' '.join(command)}, log in {work / 'session.log'}")
    try:
        finished = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=SESSION_SECONDS)
    except (OSError, subprocess.TimeoutExpired) as error:
        check("session", False, f"did not run: {error}")
        return None
    (work / "session.log").write_text(finished.stdout + finished.stderr)
    errors = [line for line in (finished.stdout + finished.stderr).splitlines() if "ERROR" in line]
    if not check("session", finished.returncode == 0 and report.is_file() and not errors,
                 f"exit {finished.returncode}, {len(errors)} error lines" + (f", first: {errors[0]}" if errors else "")):
        return None
    return parse_session(report)


def parse_session(path):
    session = {"macros": {}, "macro_pins": {}, "libraries": {}, "cells": {}, "cell_pins": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split() or [""]
        if words[0] == "dbu" and len(words) == 2:
            session["dbu"] = int(words[1])
        elif words[0] == "macro" and len(words) == 4:
            session["macros"][words[1]] = (int(words[2]), int(words[3]))
        elif words[0] == "macro_pin" and len(words) == 4:
            if words[2] not in ("POWER", "GROUND"):
                session["macro_pins"].setdefault(words[1], set()).add(words[3])
        elif words[0] == "library" and len(words) == 3:
            session["libraries"][str(Path(words[2]).resolve())] = words[1]
        elif words[0] == "cell" and len(words) == 3:
            session["cells"].setdefault(words[1], []).append(words[2])
        elif words[0] == "cell_pin" and len(words) == 4:
            session["cell_pins"].setdefault((words[1], words[2]), set()).add(words[3])
        else:
            raise ValueError(f"{path} line {number} not parsed: {line!r}")
    if "dbu" not in session:
        raise ValueError(f"{path} gives no database unit")
    return session


def check_session(parts, session):
    """Two block macros and, in each part's two Liberty files, one cell of its name with the LEF's pins."""
    names = sorted(part[1] for part in parts)
    macros = sorted(session["macros"])
    check("macros", macros == names and len(set(names)) == 2, f"block macros {macros}, expected {names}")
    for folder, cell in parts:
        lef_pins = session["macro_pins"].get(cell, set())
        for suffix in ("_SS.lib", "_FF.lib"):
            path = str(view((folder, cell), suffix).resolve())
            library = session["libraries"].get(path)
            cells = session["cells"].get(library, [])
            liberty_pins = session["cell_pins"].get((library, cell), set())
            check(f"Liberty {Path(path).name}", library is not None and cells == [cell],
                  f"library {library}, cells {cells}")
            check(f"pins of {cell} in {Path(path).name}", lef_pins and liberty_pins == lef_pins,
                  f"{len(liberty_pins)} Liberty pins, {len(lef_pins)} LEF signal pins, "
                  f"{len(liberty_pins ^ lef_pins)} on one side only")
    libraries = sorted(session["libraries"].values())
    check("Liberty libraries", len(set(libraries)) == 4, f"{libraries}")


def signature(layout, cell):
    """Digest of a cell's own shapes and instances, by layer and by the names of the cells placed."""
    digest = hashlib.sha256()
    for index in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype)):
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            info = layout.get_info(index)
            digest.update(f"layer {info.layer}/{info.datatype}\n".encode())
            digest.update("\n".join(shapes).encode())
    instances = sorted(f"{layout.cell(instance.cell_index).name} {instance.cplx_trans} {instance.a} {instance.b} "
                       f"{instance.na} {instance.nb}" for instance in cell.each_inst())
    digest.update("\n".join(instances).encode())
    return digest.hexdigest()


def check_layout(parts, session):
    """Both GDS merged into one layout: two top cells, each outline equal to its LEF, no conflicting subcell."""
    layouts = []
    for part in parts:
        layout = db.Layout()
        layout.read(str(view(part, ".gds")))
        tops = [cell.name for cell in layout.top_cells()]
        check(f"GDS {view(part, '.gds').name}", tops == [part[1]], f"top cells {tops}")
        layouts.append(layout)
    if not check("database units", layouts[0].dbu == layouts[1].dbu, f"{layouts[0].dbu} and {layouts[1].dbu} um"):
        return

    # Compare every subcell that both parts draw
    tops = {part[1] for part in parts}
    shared = sorted({cell.name for cell in layouts[0].each_cell()} & {cell.name for cell in layouts[1].each_cell()} - tops)
    conflicts = [name for name in shared
                 if signature(layouts[0], layouts[0].cell(name)) != signature(layouts[1], layouts[1].cell(name))]
    check("shared subcells", not conflicts,
          f"{len(shared)} shared, {len(conflicts)} with other content" + (f": {', '.join(conflicts[:10])}" if conflicts else ""))
    for name in SRAM_CELLS:
        if name in shared:
            say(f"SRAM abstract {name} in both parts, {'different' if name in conflicts else 'identical'}")

    # Merge, renaming a second cell of the same name rather than drawing into the first
    merged = db.Layout()
    merged.read(str(view(parts[0], ".gds")))
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.RenameCell
    merged.read(str(view(parts[1], ".gds")), options)
    merged_tops = sorted(cell.name for cell in merged.top_cells())
    check("merged top cells", merged_tops == sorted(tops) and len(tops) == 2,
          f"{merged_tops} in {merged.cells()} cells")

    # Compare each top cell's outline with its LEF SIZE
    layer = merged.find_layer(*DIE_LAYER)
    for _, cell in parts:
        top = merged.cell(cell)
        size = session["macros"].get(cell) if session else None
        if top is None or size is None:
            check(f"outline of {cell}", False, "no top cell or no LEF macro of this name")
            continue
        scale = 1 / (session["dbu"] * merged.dbu)
        expected = db.Box(0, 0, round(size[0] * scale), round(size[1] * scale))
        boxes = [shape.bbox() for shape in top.shapes(layer).each()] if layer is not None else []
        inside = expected.contains(top.bbox().p1) and expected.contains(top.bbox().p2)
        check(f"outline of {cell}", boxes == [expected] and inside,
              f"{[str(box) for box in boxes]} on {DIE_LAYER[0]}/{DIE_LAYER[1]}, LEF SIZE {size[0] / session['dbu']} by "
              f"{size[1] / session['dbu']} um, drawing within {top.bbox()}")


def run(parts, arguments):
    results.clear()
    say(f"parts {parts[0][1]} in {parts[0][0]} and {parts[1][1]} in {parts[1][0]}")
    try:
        check("two names", parts[0][1] != parts[1][1], f"{parts[0][1]} and {parts[1][1]}")
        if check_files(parts):
            check_netlists(parts)
            session = run_session(parts, arguments)
            if session:
                check_session(parts, session)
            check_layout(parts, session)
    except (OSError, ValueError, RuntimeError) as error:
        check("run", False, f"cannot run: {error}")
    passed = all(results)
    print(f"TWO PARTS {'PASS' if passed else 'FAIL'}")
    return passed


def selftest(standard, arguments):
    """Renamed copies of the standard views: the renamed pair must pass, every bad pair fail."""
    work = Path(arguments.work)
    folder, cell = standard
    renamed = cell + "_compact"
    copies = {"renamed": [], "wrong_size": ["--grow-um", "1"], "conflict": ["--alter-cell", SRAM_CELLS[1]],
              "missing": ["--leave-out", "_FF.lib"]}
    for name, options in copies.items():
        say(f"writing the {name} copy")
        command = [sys.executable, str(FIXTURE), "--views", folder, "--cell", cell, "--to", renamed,
                   "--out", str(work / name)] + options
        if subprocess.run(command).returncode != 0:
            say(f"SELFTEST FAIL: the {name} copy was not written")
            return 1
    cases = [("standard and renamed copy", (work / "renamed", renamed), True),
             ("standard twice", standard, False),
             ("copy with a wrong LEF size", (work / "wrong_size", renamed), False),
             ("copy with another SRAM abstract", (work / "conflict", renamed), False),
             ("copy without its FF Liberty", (work / "missing", renamed), False)]
    faults = []
    for label, other, expected in cases:
        say(f"case: {label}")
        arguments.work = str(work / "check" / label.replace(" ", "_"))
        if run([standard, (str(other[0]), other[1])], arguments) != expected:
            faults.append(label)
    if faults:
        print(f"SELFTEST FAIL: {', '.join(faults)}")
        return 1
    print("SELFTEST PASS: the renamed pair passes and every bad pair fails")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Two parts' hand-off views read into one session and merged into one layout")
    parser.add_argument("--part", nargs=2, action="append", metavar=("FOLDER", "CELL"), required=True,
                        help="a part's hand-off folder and cell name, twice (once with --selftest)")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layout-run", required=True, help="command that runs a script in the layout tool")
    parser.add_argument("--work", required=True)
    parser.add_argument("--selftest", action="store_true", help="build renamed and bad copies of the one part given")
    arguments = parser.parse_args()

    parts = [tuple(part) for part in arguments.part]
    if arguments.selftest:
        if len(parts) != 1:
            parser.error("--selftest takes one --part, the standard views")
        return selftest(parts[0], arguments)
    if len(parts) != 2:
        parser.error("give --part twice")
    return 0 if run(parts, arguments) else 1


if __name__ == "__main__":
    sys.exit(main())
