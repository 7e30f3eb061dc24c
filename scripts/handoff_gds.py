#!/usr/bin/env python3
# Hand-off GDS with the SRAM abstracts

import argparse
import sys

import klayout.db as db


def say(text):
    print(f"handoff gds: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Copy the final GDS and draw the kit's LEF abstract into each empty "
                                     "SRAM cell")
    parser.add_argument("--gds", required=True, help="final GDS, with the SRAMs as empty cells")
    parser.add_argument("--lyt", required=True, help="technology file with the kit's LEF/DEF layer map")
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--cell", required=True, help="name of the top cell in the hand-off GDS: the part's name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    say(f"reading {args.gds}")
    layout.read(args.gds)

    # Give the top cell the part's name
    tops = layout.top_cells()
    if len(tops) != 1:
        say(f"{args.gds} has {len(tops)} top cells, not one")
        return 1
    if tops[0].name != args.cell:
        if layout.cell(args.cell) is not None:
            say(f"{args.gds} already holds a cell {args.cell}")
            return 1
        say(f"top cell {tops[0].name} renamed {args.cell}")
        tops[0].name = args.cell

    # Read each SRAM's LEF as KLayout draws an abstract: pins on the pin purpose (251), labels
    # (2), obstructions on the blockage purpose (4) and the outline on BOUNDARY. The kit has no
    # drawn layout of them, so no metal is drawn.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options.dup()
    config = options.lefdef_config
    config.produce_obstructions = True
    config.obstructions_datatype = 4
    config.macro_resolution_mode = 1
    config.cell_outline_layer = "BOUNDARY"
    filled = 0
    for path in args.macro_lef:
        abstract = db.Layout()
        abstract.read(path, options)
        if abstract.dbu != layout.dbu:
            say(f"{path} reads at {abstract.dbu} um a unit, the GDS at {layout.dbu}")
            return 1
        for source in abstract.each_cell():
            target = layout.cell(source.name)
            if target is None:
                say(f"{source.name} is not used in the GDS")
                return 1
            if not target.is_empty():
                say(f"{source.name} already holds shapes in the GDS")
                return 1
            shapes = 0
            for index in abstract.layer_indexes():
                count = source.shapes(index).size()
                if count:
                    info = abstract.get_info(index)
                    target.shapes(layout.layer(info.layer, info.datatype)).insert(source.shapes(index))
                    shapes += count
            instances = sum(1 for _ in target.each_parent_inst())
            say(f"{source.name}: abstract of {shapes} shapes drawn, {instances} instances")
            filled += 1

    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    if empty:
        say(f"{len(empty)} cells are still empty: {' '.join(sorted(empty)[:10])}")
        return 1
    layout.write(args.out)
    say(f"wrote {args.out} with {filled} abstracts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
