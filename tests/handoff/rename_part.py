#!/usr/bin/env python3
# Renamed copy of hand-off views, a test fixture

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def say(text):
    print(f"rename part: {text}", flush=True)


def replace(text, pattern, new, count, path):
    """Replace a pattern exactly count times, so that a changed view format stops the fixture."""
    result, found = re.subn(pattern, new, text, flags=re.M)
    if found != count:
        raise ValueError(f"{path}: {found} matches of {pattern!r}, {count} expected")
    return result


def copy_lef(source, target, cell, name, grow):
    text = source.read_text()
    text = replace(text, rf"^MACRO {cell}$", f"MACRO {name}", 1, source)
    text = replace(text, rf"^(\s*FOREIGN) {cell}\b", rf"\1 {name}", 1, source)
    text = replace(text, rf"^END {cell}$", f"END {name}", 1, source)
    if grow:
        text = replace(text, r"^(\s*SIZE) ([\d.]+) BY",
                       lambda match: f"{match.group(1)} {float(match.group(2)) + grow:.3f} BY", 1, source)
    target.write_text(text)


def copy_liberty(source, target, cell, name):
    text = source.read_text()
    text = replace(text, rf"^library \({cell}_", f"library ({name}_", 1, source)
    text = replace(text, rf'^(\s*cell \(")({cell})("\))', rf"\g<1>{name}\3", 1, source)
    target.write_text(text)


def copy_netlist(source, target, cell, name):
    text = source.read_text()
    target.write_text(replace(text, rf"^module {cell}\b", f"module {name}", 1, source))


def copy_gds(source, target, cell, name, alter):
    layout = db.Layout()
    layout.read(str(source))
    top = layout.cell(cell)
    if top is None:
        raise ValueError(f"{source} has no cell {cell}")
    top.name = name

    # Draw one more box into a subcell, so that the copy conflicts with the original
    if alter:
        changed = layout.cell(alter)
        if changed is None:
            raise ValueError(f"{source} has no cell {alter}")
        changed.shapes(layout.layer(235, 5)).insert(db.Box(0, 0, 400, 400))
    layout.write(str(target))


def main():
    parser = argparse.ArgumentParser(description="Copy a part's hand-off views under another cell name, for tests")
    parser.add_argument("--views", required=True, help="hand-off folder of the part")
    parser.add_argument("--cell", required=True, help="cell name of the views")
    parser.add_argument("--to", required=True, help="cell name of the copy")
    parser.add_argument("--out", required=True, help="folder of the copy")
    parser.add_argument("--grow-um", type=float, default=0.0, help="widen the LEF's SIZE alone by this much")
    parser.add_argument("--alter-cell", help="subcell of the GDS that gets one more box")
    parser.add_argument("--leave-out", nargs="*", default=[], help="view suffixes not to copy, such as _FF.lib")
    args = parser.parse_args()

    views, out = Path(args.views), Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in out.glob(f"{args.to}*"):
        stale.unlink()
    steps = [(".lef", lambda source, target: copy_lef(source, target, args.cell, args.to, args.grow_um)),
             ("_SS.lib", lambda source, target: copy_liberty(source, target, args.cell, args.to)),
             ("_FF.lib", lambda source, target: copy_liberty(source, target, args.cell, args.to)),
             (".v", lambda source, target: copy_netlist(source, target, args.cell, args.to)),
             (".gds", lambda source, target: copy_gds(source, target, args.cell, args.to, args.alter_cell))]
    try:
        for suffix, copy in steps:
            if suffix in args.leave_out:
                say(f"left out {args.to}{suffix}")
                continue
            copy(views / f"{args.cell}{suffix}", out / f"{args.to}{suffix}")
            say(f"wrote {out / (args.to + suffix)}")
    except (OSError, ValueError) as error:
        say(f"cannot copy: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
