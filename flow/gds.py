#!/usr/bin/env python3
# Layout stream from the routed DEF

import argparse
import re
import sys

import klayout.db as db


def say(text):
    print(f"gds: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Merge the kit's cell layouts into the routed DEF and write GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="technology file whose LEF/DEF layer map is used")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the kit's cells")
    parser.add_argument("--black-box", nargs="*", default=[], help="masters that have no layout and keep their LEF view")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the technology's layer map. The LEF paths are given in full, because the
    # technology file would look for them beside the DEF.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    say(f"reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.top_cell()
    say(f"top cell {top.name}, {layout.cells()} cells")

    # Read the kit's cell layouts
    library = db.Layout()
    for path in args.cells:
        say(f"reading {path}")
        library.read(path)
    drawn = {cell.name: cell for cell in library.each_cell()}

    # Replace each master's LEF view by its drawn layout, and keep the cells as instances. The
    # via cells that the DEF reader makes stay as they are.
    masters = set()
    for path in args.lef:
        with open(path) as handle:
            masters.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.MULTILINE))
    replaced = 0
    missing = []
    for cell in list(layout.each_cell()):
        name = cell.name
        if cell.cell_index() == top.cell_index() or name not in masters:
            continue
        if name in drawn:
            cell.clear()
            cell.copy_tree(drawn[name])
            replaced += 1
        elif name in args.black_box:
            say(f"{name} has no layout in the kit and stays a black box with its LEF view")
        elif cell.parent_cells() > 0:
            missing.append(name)
    if missing:
        say(f"no layout for {len(missing)} masters: {' '.join(sorted(missing)[:10])}")
        return 1
    say(f"{replaced} cells replaced by their drawn layout")

    layout.write(args.out)
    say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
