"""Probed copy of the clock tree stage"""

import argparse
import pathlib
import sys

# Each probe goes before or after a line of the stage that must stand there exactly once
STEPS = [
    ("before", "# Repair slew and load, setup, then hold", "beside_pin"),
    ("after", "repair_design -slew_margin $slew_margin", "slew_repair"),
    ("after", "repair_timing -setup -setup_margin $setup_margin", "setup_repair"),
    ("after", "repair_hold_misses $hold_margin -max_buffer_percent $hold_buffer_percent", "hold_repair"),
    ("after", 'puts "flow: [restore_channel_regions $channel_regions] tree and repair cells joined to a channel"',
     "regions_back"),
    ("after", "# Legalize and check\ndetailed_placement", "legalized"),
    ("before", "# Save\nwrite_db", "shift_repair"),
]

NEIGHBOURS = {"beside_pin", "regions_back", "legalized"}
ENABLES = {"slew_repair", "setup_repair", "legalized"}

SETUP = """source {places}
set gate_table $::env(GATE_TABLE)
set gate_neighbours $::env(GATE_NEIGHBOURS)
set gate_enables $::env(GATE_ENABLES)
set gate_moved $::env(GATE_MOVED)
set gate_margin 2.0

"""


def probe(label):
    lines = [f"write_gate_places {label} $gate_table"]
    if label in NEIGHBOURS:
        lines.append(f"write_gate_neighbours {label} $gate_neighbours $gate_margin")
    if label in ENABLES:
        lines.append(f"write_gate_enables {label} $gate_enables")
    # Keep every place before the setup repair, to list what it moved
    if label == "slew_repair":
        lines.append("set gate_kept [cell_places]")
    if label == "setup_repair":
        lines.append("write_moved_cells setup_repair $gate_moved $gate_kept")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stage", help="the clock tree stage's script")
    parser.add_argument("output", help="the probed copy to write")
    parser.add_argument("--places", default="scripts/sram_gate_places.tcl")
    args = parser.parse_args()

    text = pathlib.Path(args.stage).read_text()
    for where, anchor, label in STEPS:
        line = anchor + "\n" if where == "after" else anchor
        count = text.count(line)
        if count != 1:
            sys.exit(f"replay: the line before step {label} stands {count} times in {args.stage}")
        if where == "after":
            text = text.replace(line, line + probe(label))
        else:
            text = text.replace(line, probe(label) + "\n" + line)
        print(f"replay: rows written at step {label}")

    pathlib.Path(args.output).write_text(SETUP.format(places=args.places) + text)
    print(f"replay: {args.output} written")


if __name__ == "__main__":
    main()
