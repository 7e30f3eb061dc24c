#!/usr/bin/env python3
# Outline, macro and pin places

import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import flow_settings  # noqa: E402

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27


def log(message):
    print(f"floorplan: {message}", flush=True)


def fail(message):
    print(f"floorplan: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def number(settings, name):
    return float(settings[name])


def words(settings, name):
    return settings[name].split()


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                name = fields[1]
                macros[name] = {"class": "", "pins": {}, "width": 0.0, "height": 0.0}
            elif name is None:
                continue
            elif fields[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(fields[1:]).rstrip(" ;")
            elif fields[0] == "SIZE":
                macros[name]["width"] = float(fields[1])
                macros[name]["height"] = float(fields[3])
            elif fields[0] == "PIN":
                pin = fields[1]
                macros[name]["pins"][pin] = {"rects": [], "use": "SIGNAL"}
            elif fields[0] == "USE" and pin is not None:
                macros[name]["pins"][pin]["use"] = fields[1]
            elif fields[0] == "RECT" and pin is not None:
                macros[name]["pins"][pin]["rects"].append([float(v) for v in fields[1:5]])
            elif fields[0] == "END" and len(fields) > 1:
                if fields[1] == pin:
                    pin = None
                elif fields[1] == name:
                    name = None
    return macros


def pin_edge(macro):
    """Edge of an unturned macro that holds all its signal pins."""
    edges = set()
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            if x0 <= 0.001:
                edges.add("W")
            elif x1 >= macro["width"] - 0.001:
                edges.add("E")
            elif y0 <= 0.001:
                edges.add("S")
            else:
                edges.add("N")
    if len(edges) != 1:
        fail(f"signal pins lie on edges {sorted(edges)}, not on one")
    return edges.pop()


def read_netlist(path, top):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;#]", text)
    if top not in modules:
        fail(f"module {top} is not in {path}")
    if len(modules) > 1:
        fail(f"{path} holds {len(modules)} modules; a flat netlist is expected")
    ports = []
    declaration = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    for direction, msb, lsb, names in declaration.findall(text):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if not name:
                continue
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports += [(f"{name}[{bit}]", name, direction) for bit in range(low, high + 1)]
            else:
                ports.append((name, name, direction))
    instances = []
    body = text[text.index(");") + 2:]
    for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, flags=re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances.append((master, name.lstrip("\\")))
    return ports, instances


def snap(value, step, origin=0.0, mode="nearest"):
    units = (value - origin) / step
    if mode == "down":
        units = math.floor(units + 1e-9)
    elif mode == "up":
        units = math.ceil(units - 1e-9)
    else:
        units = round(units)
    return round(origin + units * step, 4)


def find_banks(instances, settings):
    master = settings["bank_master"]
    pair_pattern = re.compile(settings["bank_pair_pattern"], re.I)
    frame_pattern = re.compile(settings["bank_frame_pattern"], re.I)
    banks = {}
    for cell, name in instances:
        if cell != master:
            continue
        pair = pair_pattern.search(name)
        frame = frame_pattern.search(name)
        if not pair or not frame:
            fail(f"bank {name} names no pair or frame")
        key = (int(pair.group(1)), frame.group(1).upper())
        if key in banks:
            fail(f"banks {banks[key]} and {name} are both pair {key[0]} frame {key[1]}")
        banks[key] = name
    expected = {(pair, frame) for pair in range(3) for frame in "AB"}
    if set(banks) != expected:
        fail(f"bank macros found {sorted(banks)}, expected three pairs of A and B")
    return banks


def find_queue(instances, settings):
    master = settings["queue_master"]
    index_pattern = re.compile(settings["queue_index_pattern"], re.I)
    queue = {}
    for cell, name in instances:
        if cell != master:
            continue
        index = [int(found) for found in index_pattern.findall(name)]
        if not index:
            fail(f"queue macro {name} has no index")
        queue[index[-1]] = name
    if sorted(queue) != [0, 1]:
        fail(f"queue macros found {sorted(queue)}, expected 0 and 1")
    return queue


def pin_offset(macro):
    """Height of the lowest signal pin's center above the macro's lower edge."""
    centers = [(y0 + y1) / 2 for pin in macro["pins"].values() if pin["use"] not in ("POWER", "GROUND")
               for _, y0, _, y1 in pin["rects"]]
    return min(centers)


def on_track(y, macro, grid, mode):
    """Macro height that puts its signal pins on the routing tracks."""
    offset = pin_offset(macro)
    return round(snap(y + offset, grid[0], grid[1], mode) - offset, 4)


def facing(edge, side):
    """Orientation that turns a macro's pin edge to the given side."""
    table = {("W", "W"): "R0", ("W", "E"): "MY", ("E", "E"): "R0", ("E", "W"): "MY"}
    if (edge, side) not in table:
        fail(f"a macro with pins on edge {edge} cannot face {side} in the row")
    return table[(edge, side)]


def read_tracks(path):
    """Track pitch and offset of each layer, from the kit's track script."""
    tracks = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) < 10 or fields[0] != "make_tracks":
            continue
        values = dict(zip(fields[2::2], (float(v) for v in fields[3::2])))
        tracks.setdefault(fields[1], {"x": (values["-x_pitch"], values["-x_offset"]),
                                      "y": (values["-y_pitch"], values["-y_offset"])})
    return tracks


def spread(count, low, high, grid, spacing):
    """Evenly spread positions on a track grid, at least spacing apart."""
    if count == 0:
        return []
    step, origin = grid
    pitch = (high - low) / count
    if pitch < spacing:
        fail(f"{count} pins do not fit between {low} and {high} um")
    positions = [snap(low + (index + 0.5) * pitch, step, origin) for index in range(count)]
    for index in range(1, count):
        positions[index] = max(positions[index], round(positions[index - 1] + spacing, 4))
    return positions


def legalize(wanted, low, high, spacing, step, origin):
    """Keep the order, snap to tracks and push apart pins closer than spacing."""
    order = sorted(range(len(wanted)), key=lambda index: wanted[index][1])
    placed = [snap(min(max(wanted[index][1], low), high), step, origin) for index in order]
    for index in range(1, len(placed)):
        placed[index] = max(placed[index], round(placed[index - 1] + spacing, 4))
    if placed and placed[-1] > high:
        placed[-1] = snap(high, step, origin, "down")
        for index in range(len(placed) - 2, -1, -1):
            placed[index] = min(placed[index], round(placed[index + 1] - spacing, 4))
    if placed and placed[0] < low:
        fail("pins do not fit on the south edge")
    return {wanted[index][0]: placed[rank] for rank, index in enumerate(order)}


def interface_order(bits, bus):
    """Bus bits in order, with the interface's single wires in its middle."""
    data = [name for name, base, _ in bits if base == bus]
    others = [name for name, base, _ in bits if base != bus]
    half = len(data) // 2
    return data[:half] + others + data[half:]


def main():
    parser = argparse.ArgumentParser(description="Derive the floorplan from the netlist and the kit's LEF")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="frc_sampler")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tracks", required=True, help="the kit's track script")
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="plan that the floorplan stage sources")
    parser.add_argument("--json", required=True, help="figures for the floorplan check")
    args = parser.parse_args()

    try:
        settings = flow_settings.read_files(args.settings)
    except flow_settings.SettingsError as error:
        fail(str(error))
    lef = read_lef(args.lef)

    # Read the netlist
    ports, instances = read_netlist(args.netlist, args.top)
    log(f"{len(instances)} instances and {len(ports)} port bits in {args.netlist}")

    # Add up cell and macro areas, counting each flop as its scan twin
    twins = dict(zip(words(settings, "scan_twins")[0::2], words(settings, "scan_twins")[1::2]))
    cell_area = 0.0
    macro_area = 0.0
    missing = set()
    for master, _ in instances:
        base, _, flavor = master.partition("_")
        counted = f"{twins[base]}_{flavor}" if base in twins else master
        if counted not in lef:
            missing.add(counted)
            continue
        area = lef[counted]["width"] * lef[counted]["height"]
        if lef[counted]["class"].startswith("BLOCK"):
            macro_area += area
        else:
            cell_area += area
    if missing:
        fail(f"no LEF for {sorted(missing)[:5]}")
    log(f"cell area {cell_area:.1f} um2 with scan flops, macro area {macro_area:.1f} um2")

    # Find the macros by master and name
    tracks = read_tracks(args.tracks)
    macro_grid = tracks[settings["macro_pin_layer"]]["y"]
    banks = find_banks(instances, settings)
    queue = find_queue(instances, settings)
    bank = lef[settings["bank_master"]]
    queue_macro = lef[settings["queue_master"]]
    bank_edge = pin_edge(bank)
    queue_edge = pin_edge(queue_macro)

    # Size the core for the target utilization and aspect ratio
    utilization = number(settings, "utilization")
    aspect = number(settings, "aspect_ratio")
    core_area = (cell_area + macro_area) / utilization
    width = math.sqrt(core_area * aspect)
    channel = number(settings, "bank_channel")
    pair_width = 2 * bank["width"] + channel
    row_width = 3 * pair_width
    abutting = {int(pair) for pair in words(settings, "abutting_pairs")}
    open_gaps = 2 - len(abutting)
    least_width = row_width + open_gaps * number(settings, "pair_gap_min")
    if width < least_width:
        log(f"core width {width:.2f} um is under the bank row's {least_width:.2f} um, widened at the same aspect ratio")
        width = least_width
    width = snap(width, SITE_WIDTH, mode="up")
    height = snap(width / aspect, ROW_HEIGHT, mode="nearest")

    # Keep a released outline where the settings fix it, so that the block stays a drop-in
    # replacement whatever its cell area
    if "core_size" in settings:
        fixed_width, fixed_height = (float(value) for value in words(settings, "core_size"))
        log(f"core fixed at {fixed_width:.3f} x {fixed_height:.3f} um, against {width:.3f} x {height:.3f} um "
            f"at the target utilization")
        if fixed_width < least_width:
            fail(f"the fixed core width {fixed_width:.3f} um is under the bank row's {least_width:.3f} um")
        width = snap(fixed_width, SITE_WIDTH, mode="nearest")
        height = snap(fixed_height, ROW_HEIGHT, mode="nearest")
        if abs(width - fixed_width) > 1e-6 or abs(height - fixed_height) > 1e-6:
            fail(f"the fixed core {fixed_width} x {fixed_height} um is off the site grid")
    margin = number(settings, "core_margin")
    core = [margin, margin, round(margin + width, 4), round(margin + height, 4)]
    die = [0.0, 0.0, round(core[2] + margin, 4), round(core[3] + margin, 4)]
    log(f"core {width:.3f} x {height:.3f} um, aspect {width / height:.3f}, "
        f"utilization {100 * (cell_area + macro_area) / (width * height):.1f}%")

    # Bank row: A faces east, B faces west, pair 0 at the west end and pair 2 at the east end.
    # A pair listed in abutting_pairs stands back to back with the next one, and pair 1 is
    # otherwise centered.
    fill_band = number(settings, "fill_band")
    bank_y = on_track(core[3] - fill_band - bank["height"], bank, macro_grid, "down")
    center = (core[0] + core[2]) / 2
    b2_x = snap(core[2] - bank["width"], SITE_WIDTH, core[0], "down")
    pair_left = [core[0], None, snap(b2_x - channel - bank["width"], SITE_WIDTH, core[0])]
    if 0 in abutting:
        pair_left[1] = snap(core[0] + pair_width, SITE_WIDTH, core[0])
    elif 1 in abutting:
        pair_left[1] = snap(pair_left[2] - pair_width, SITE_WIDTH, core[0])
    else:
        pair_left[1] = snap(center - pair_width / 2, SITE_WIDTH, core[0])
    places = []
    for pair in range(3):
        a_x = pair_left[pair]
        b_x = snap(a_x + bank["width"] + channel, SITE_WIDTH, core[0])
        if pair == 2:
            b_x = b2_x
        if pair == 1 and 1 in abutting:
            b_x = round(pair_left[2] - bank["width"], 3)
        places.append({"role": f"A{pair}", "name": banks[(pair, "A")], "x": a_x, "y": bank_y,
                       "orient": facing(bank_edge, "E"), "width": bank["width"], "height": bank["height"]})
        places.append({"role": f"B{pair}", "name": banks[(pair, "B")], "x": b_x, "y": bank_y,
                       "orient": facing(bank_edge, "W"), "width": bank["width"], "height": bank["height"]})
    by_role = {place["role"]: place for place in places}
    channels = [round(by_role[f"B{pair}"]["x"] - by_role[f"A{pair}"]["x"] - bank["width"], 4) for pair in range(3)]
    gaps = [round(by_role[f"A{pair + 1}"]["x"] - by_role[f"B{pair}"]["x"] - bank["width"], 4) for pair in range(2)]
    for gap in gaps:
        if 0 < gap < number(settings, "pair_gap_min"):
            fail(f"gap of {gap} um between pairs is under {settings['pair_gap_min']} um")
    log(f"bank row at y {bank_y}, channels {channels} um, gaps between pairs {gaps} um")

    # Queue pair at the west end of the south band, kernel port west of it
    south_height = bank_y - core[1]
    queue_y = on_track(core[1] + (south_height - queue_macro["height"]) * number(settings, "queue_height_fraction"),
                       queue_macro, macro_grid, "nearest")
    queue_x = snap(core[0] + number(settings, "kern_band"), SITE_WIDTH, core[0], "up")
    queue_east_x = snap(queue_x + queue_macro["width"] + number(settings, "queue_channel"), SITE_WIDTH, core[0], "up")
    places.append({"role": "Q0", "name": queue[0], "x": queue_x, "y": queue_y,
                   "orient": facing(queue_edge, "E"), "width": queue_macro["width"], "height": queue_macro["height"]})
    places.append({"role": "Q1", "name": queue[1], "x": queue_east_x, "y": queue_y,
                   "orient": facing(queue_edge, "W"), "width": queue_macro["width"], "height": queue_macro["height"]})
    log(f"queue pair at y {queue_y}, x {queue_x} and {queue_east_x}")

    # Sort the port bits onto their edges
    sides = {}
    for side, key in (("N", "north_ports"), ("W", "west_ports"), ("E", "east_ports"), ("S", "south_ports")):
        for prefix in words(settings, key):
            sides[prefix] = side
    edge_bits = {"N": [], "W": [], "E": [], "S": []}
    for bit in ports:
        side = [sides[prefix] for prefix in sides if bit[1] == prefix or bit[1].startswith(prefix)]
        if not side:
            fail(f"port {bit[1]} has no edge in the settings")
        edge_bits[side[0]].append(bit)

    # Pin tracks
    vertical = settings["vertical_pin_layer"]
    horizontal = settings["horizontal_pin_layer"]
    across = tracks[vertical]["x"]
    along = tracks[horizontal]["y"]
    spacing = int(settings["pin_min_tracks"]) * across[0]
    side_spacing = int(settings["pin_min_tracks"]) * along[0]
    keepout = number(settings, "pin_corner_keepout")
    pins = []

    # Fill pins along the north edge, over the bank row
    north = interface_order(edge_bits["N"], "fill_tdata")
    for name, x in zip(north, spread(len(north), core[0], core[2], across, spacing)):
        pins.append({"name": name, "side": "N", "layer": vertical, "x": x, "y": die[3]})

    # Kernel pins on the west edge and pixel pins on the east edge, beside the south band
    band_low = core[1] + keepout
    band_high = bank_y - keepout
    west = interface_order(edge_bits["W"], "kern_tdata")
    for name, y in zip(west, spread(len(west), band_low, band_high, along, side_spacing)):
        pins.append({"name": name, "side": "W", "layer": horizontal, "x": die[0], "y": y})
    east = interface_order(edge_bits["E"], "out_tdata")
    for name, y in zip(east, spread(len(east), band_low, band_high, along, side_spacing)):
        pins.append({"name": name, "side": "E", "layer": horizontal, "x": die[2], "y": y})

    # South edge: one pair of scan pins under each core_clk chain, AXI4-Lite in the middle, clocks at the center
    south_names = [bit[0] for bit in edge_bits["S"]]
    chains = int(settings.get("chain_count", 16))
    core_chains = chains - 1
    axil = [bit[0] for bit in edge_bits["S"] if bit[1].startswith("axil_")]
    center_ports = [name for name in ("core_clk", "cfg_clk", "core_rst_n", "cfg_rst_n", "scan_en", "scan_mode")
                    if name in south_names]
    middle = axil[:len(axil) // 2] + center_ports + axil[len(axil) // 2:]
    pitch = number(settings, "axil_pin_pitch")
    start = center - pitch * (len(middle) - 1) / 2
    wanted = [(name, start + index * pitch) for index, name in enumerate(middle)]
    for chain in range(core_chains):
        x = core[0] + (chain + 0.5) * width / core_chains
        wanted.append((f"scan_in[{chain}]", x - 1.0))
        wanted.append((f"scan_out[{chain}]", x + 1.0))
    wanted.append((f"scan_in[{core_chains}]", start + pitch * len(middle)))
    wanted.append((f"scan_out[{core_chains}]", start + pitch * (len(middle) + 1)))
    known = {name for name, _ in wanted}
    unplaced = [name for name in south_names if name not in known]
    if unplaced:
        fail(f"south ports without a place: {unplaced[:5]}")
    extra = [name for name in known if name not in south_names]
    if extra:
        fail(f"the netlist lacks the ports {extra[:5]}")
    south = legalize(wanted, core[0] + keepout, core[2] - keepout, spacing, *across)
    for name in south_names:
        pins.append({"name": name, "side": "S", "layer": vertical, "x": south[name], "y": die[1]})

    # Write the plan for the layout tool
    halo = number(settings, "macro_halo")
    lines = [
        "# Floorplan plan, written by flow/floorplan.py",
        f"set plan_die {{{' '.join(f'{v:.4f}' for v in die)}}}",
        f"set plan_core {{{' '.join(f'{v:.4f}' for v in core)}}}",
        f"set plan_halo {halo}",
        "set plan_macros {",
    ]
    for place in places:
        lines.append(f"    {{{place['role']} {{{place['name']}}} {place['x']:.4f} {place['y']:.4f} {place['orient']}}}")
    lines.append("}")
    lines.append("set plan_pins {")
    for pin in pins:
        lines.append(f"    {{{{{pin['name']}}} {pin['layer']} {pin['x']:.4f} {pin['y']:.4f}}}")
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    figures = {
        "die": die, "core": core, "cell_area_um2": round(cell_area, 2), "macro_area_um2": round(macro_area, 2),
        "utilization": round((cell_area + macro_area) / (width * height), 4),
        "channels_um": channels, "pair_gaps_um": gaps, "fill_band_um": round(core[3] - bank_y - bank["height"], 4),
        "macros": places, "pins": len(pins),
    }
    Path(args.json).write_text(json.dumps(figures, indent=1) + "\n")
    log(f"wrote {args.tcl} and {args.json}")


if __name__ == "__main__":
    main()
