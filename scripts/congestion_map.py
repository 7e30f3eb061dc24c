#!/usr/bin/env python3
# Routing demand of a global route by region and layer

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import flow_settings

# Preferred direction and pitch of each signal layer in um, from the kit's tracks
LAYERS = {"M2": ("H", 0.036), "M3": ("V", 0.036), "M4": ("H", 0.048), "M5": ("V", 0.048),
          "M6": ("H", 0.064), "M7": ("V", 0.064)}
MACRO_BLOCKED = ("M1", "M2", "M3", "M4")


def fail(message):
    sys.exit(f"congestion_map: error: {message}")


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)", text).groups()]
    macros = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(fakeram\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section):
        name, master, x, y, orient = match.groups()
        macros.append({"name": name.replace("\\", ""), "master": master, "x": int(x) / units, "y": int(y) / units})
    return units, die, macros


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                name = fields[1]
            elif fields[:1] == ["SIZE"] and name:
                sizes[name] = (float(fields[1]), float(fields[3]))
    return sizes


def read_guides(path, units):
    boxes = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[4] in LAYERS:
            boxes.append((fields[4], *(int(v) / units for v in fields[:4])))
    if not boxes:
        fail(f"no guides read from {path}")
    return boxes


def overlap(low, high, box_low, box_high):
    return max(0.0, min(high, box_high) - max(low, box_low))


def region_use(region, boxes, macros, adjustment):
    x0, y0, x1, y1 = region
    rows = []
    for layer, (direction, pitch) in LAYERS.items():
        across = (y1 - y0) if direction == "H" else (x1 - x0)
        along = (x1 - x0) if direction == "H" else (y1 - y0)
        supply = across / pitch * along
        if layer in MACRO_BLOCKED:
            for macro in macros:
                supply -= overlap(x0, x1, macro["x0"], macro["x1"]) * overlap(y0, y1, macro["y0"], macro["y1"]) / pitch
        supply *= 1.0 - adjustment[layer]
        demand = 0.0
        for guide_layer, gx0, gy0, gx1, gy1 in boxes:
            if guide_layer != layer:
                continue
            if direction == "H":
                if gy0 < y1 and gy1 > y0:
                    demand += overlap(x0, x1, gx0, gx1)
            elif gx0 < x1 and gx1 > x0:
                demand += overlap(y0, y1, gy0, gy1)
        rows.append((layer, direction, supply, demand))
    return rows


def read_net_guides(path, units):
    nets = {}
    name = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            name = fields[0]
        elif len(fields) == 5 and fields[4] in LAYERS and name:
            nets.setdefault(name, []).append((fields[4], *(int(v) / units for v in fields[:4])))
    return nets


def crossings(nets, x, y0, y1):
    """Nets whose horizontal guides cross the line at x between y0 and y1, by layer."""
    counts = {}
    for boxes in nets.values():
        layers = {layer for layer, gx0, gy0, gx1, gy1 in boxes
                  if LAYERS[layer][0] == "H" and gx0 < x < gx1 and gy0 < y1 and gy1 > y0}
        for layer in layers:
            counts[layer] = counts.get(layer, 0) + 1
        if layers:
            counts["nets"] = counts.get("nets", 0) + 1
    return counts


def write_png(path, grid, scale):
    height = len(grid)
    width = len(grid[0])
    raw = b""
    for row in reversed(grid):
        line = b"\x00"
        for value in row:
            value = max(0.0, min(value, 1.2)) / 1.2
            red = int(255 * min(1.0, 2 * value))
            green = int(255 * min(1.0, 2 * (1 - value)))
            pixel = bytes((red, green, 40))
            line += pixel * scale
        raw += line * scale if scale == 1 else b"".join([line] * scale)
    width *= scale
    height *= scale

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def main():
    parser = argparse.ArgumentParser(description="Read a global route's demand against the tracks by region and layer")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="the part's settings folder, for the layer adjustments")
    parser.add_argument("--png", help="map of the horizontal layers' use below M5, 5 um bins")
    args = parser.parse_args()

    units, die, macros = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    for macro in macros:
        width, height = sizes[macro["master"]]
        macro.update(x0=macro["x"], y0=macro["y"], x1=macro["x"] + width, y1=macro["y"] + height)
    queue = sorted((m for m in macros if m["master"] == "fakeram7_64x256"), key=lambda m: m["x0"])
    banks = sorted((m for m in macros if m["master"] == "fakeram7_256x256"), key=lambda m: m["x0"])
    if len(queue) != 2 or len(banks) != 6:
        fail(f"found {len(queue)} queue and {len(banks)} bank macros, expected 2 and 6")
    route = flow_settings.read_folder(args.settings, ["route", "place"])
    adjustment = {}
    layers = list(LAYERS)
    signal = layers[layers.index(route["signal_layer_min"]):layers.index(route["signal_layer_max"]) + 1]
    low, high = route["upper_layers"].split("-")
    upper = layers[layers.index(low):layers.index(high) + 1]
    for layer in LAYERS:
        if layer in upper:
            adjustment[layer] = float(route["upper_layer_adjustment"])
        elif layer in signal:
            adjustment[layer] = float(route["layer_adjustment"])
        else:
            fail(f"layer {layer} has no adjustment in {args.settings}")
    boxes = read_guides(args.guides, units)

    # Regions found from the macros
    core_y0 = die[1] + 2.16
    bank_y0 = min(m["y0"] for m in banks)
    queue_x0 = queue[0]["x0"] - 1.0
    queue_x1 = queue[1]["x1"] + 1.0
    regions = [
        ("south band", (die[0] + 2.16, core_y0, die[2] - 2.16, bank_y0)),
        ("queue columns", (queue_x0, core_y0, queue_x1, bank_y0)),
        ("under the queue", (queue_x0, core_y0, queue_x1, queue[0]["y0"])),
        ("over the queue", (queue_x0, queue[0]["y1"], queue_x1, bank_y0)),
        ("east of the queue", (queue_x1, core_y0, queue_x1 + 40.0, bank_y0)),
    ]
    for pair in range(3):
        west, east = banks[2 * pair], banks[2 * pair + 1]
        regions.append((f"channel {pair} exit", (west["x1"], bank_y0 - 8.0, east["x0"], bank_y0 + 8.0)))
    row_select = (banks[2]["x0"], bank_y0 - 20.0, banks[3]["x1"], bank_y0)
    regions.append(("row select inputs", row_select))

    print(f"{'region':20} {'box um':>26} " + " ".join(f"{layer:>6}" for layer in LAYERS) + "   below M5 H")
    worst = 0.0
    for name, region in regions:
        rows = region_use(region, boxes, macros, adjustment)
        shares = []
        for layer, direction, supply, demand in rows:
            shares.append(demand / supply if supply > 1e-6 else (float("inf") if demand > 0 else 0.0))
        low_h = [(s, d) for (layer, direction, s, d) in rows if direction == "H" and layer in ("M2", "M4")]
        low_supply = sum(s for s, _ in low_h)
        low_demand = sum(d for _, d in low_h)
        low_share = low_demand / low_supply if low_supply > 0 else float("inf")
        worst = max(worst, max(shares))
        box = f"{region[0]:.0f},{region[1]:.0f} {region[2]:.0f},{region[3]:.0f}"
        print(f"{name:20} {box:>26} " + " ".join(f"{100 * s:5.0f}%" for s in shares) + f"   {100 * low_share:5.0f}%")

    # Nets that cross the queue columns' edges and its middle, by layer
    nets = read_net_guides(args.guides, units)
    middle = (queue[0]["x1"] + queue[1]["x0"]) / 2
    for label, x in (("west edge", queue_x0), ("middle", middle), ("east edge", queue_x1)):
        counts = crossings(nets, x, core_y0, bank_y0)
        tracks = {layer: int((bank_y0 - core_y0) / LAYERS[layer][1]) for layer in ("M2", "M4", "M6")}
        print(f"queue columns' {label} at x {x:.1f}: {counts.get('nets', 0)} nets cross, "
              + ", ".join(f"{layer} {counts.get(layer, 0)}" for layer in ("M2", "M4", "M6")))

    # Map of the horizontal use on M2 and M4
    if args.png:
        bin_size = 2.5
        columns = int((die[2] - die[0]) / bin_size) + 1
        lines = int((die[3] - die[1]) / bin_size) + 1
        supply = [[0.0] * columns for _ in range(lines)]
        demand = [[0.0] * columns for _ in range(lines)]
        for layer in ("M2", "M4"):
            pitch = LAYERS[layer][1]
            for row in range(lines):
                for column in range(columns):
                    x0, y0 = column * bin_size, row * bin_size
                    blocked = sum(overlap(x0, x0 + bin_size, m["x0"], m["x1"]) * overlap(y0, y0 + bin_size, m["y0"], m["y1"]) for m in macros)
                    supply[row][column] += (bin_size * bin_size - blocked) / pitch * (1 - adjustment[layer])
        for layer, gx0, gy0, gx1, gy1 in boxes:
            if layer not in ("M2", "M4"):
                continue
            row = int(((gy0 + gy1) / 2) / bin_size)
            for column in range(int(gx0 / bin_size), int(gx1 / bin_size) + 1):
                if 0 <= row < lines and 0 <= column < columns:
                    demand[row][column] += overlap(column * bin_size, (column + 1) * bin_size, gx0, gx1)
        grid = [[(demand[r][c] / supply[r][c]) if supply[r][c] > 1 else 1.2 for c in range(columns)] for r in range(lines)]
        write_png(args.png, grid, 4)
        print(f"congestion_map: map of M2 and M4 use in {args.png} (green empty, red 120% or more, macros red)")


if __name__ == "__main__":
    main()
