#!/usr/bin/env python3
# Unit places of a placed layout

import argparse
import re
import statistics
import sys
from pathlib import Path


def read_components(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name, master, x, y = match.groups()
        places.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
    return places


def main():
    parser = argparse.ArgumentParser(description="Print where each unit of a placed DEF stands")
    parser.add_argument("def_file")
    args = parser.parse_args()
    places = read_components(args.def_file)
    if not places:
        sys.exit("unit_places: no placed components")
    units = {}
    for name, master, x, y in places:
        if master.startswith(("TAPCELL", "FILLER", "DECAP")) or "fakeram" in master:
            continue
        unit = name.split(".")[0] if "." in name else "top"
        units.setdefault(unit, []).append((x, y))
    print(f"{'unit':28} {'cells':>6} {'x median':>9} {'y median':>9} {'x 10-90%':>15} {'y 10-90%':>15}")
    for unit, points in sorted(units.items(), key=lambda item: statistics.median(p[0] for p in item[1])):
        xs = sorted(p[0] for p in points)
        ys = sorted(p[1] for p in points)
        low, high = int(0.1 * (len(xs) - 1)), int(0.9 * (len(xs) - 1))
        print(f"{unit:28} {len(points):6} {statistics.median(xs):9.1f} {statistics.median(ys):9.1f} "
              f"{xs[low]:7.1f}-{xs[high]:<7.1f} {ys[low]:7.1f}-{ys[high]:<7.1f}")


if __name__ == "__main__":
    main()
