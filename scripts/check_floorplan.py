#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import re
import sys
import tempfile
import tomllib
from pathlib import Path

import channel_registers
import flow_settings
import used_spares

# Targets of the specification's sections Floorplan and Clocks and modes. The outline's targets are
# the part's, in its checks settings.
BANK_CHANNEL = (20.0, 0.25)
PAIR_GAP = (18.0, 2.5)
PAIR_GAP_MIN = 14.0
FILL_BAND_MIN = 9.9
QUEUE_CHANNEL = (20.0, 0.25)
KERN_BAND_MIN = 14.0
CLOCK_GATE_REACH = 10.0
EDGE_TOLERANCE = 0.06
OUTLINE_TOLERANCE = 0.001
ROW_SELECT = "u_row_select."
PIN_SIDES = (
    ("fill_", "N"), ("kern_", "W"), ("out_", "E"), ("axil_", "S"), ("core_clk", "S"), ("cfg_clk", "S"),
    ("core_rst_n", "S"), ("cfg_rst_n", "S"), ("scan_", "S"),
)
SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
CHAINS = {"core_clk": range(0, 15), "cfg_clk": range(15, 16)}
FACING = {("W", "N"): "W", ("W", "FN"): "E", ("W", "S"): "E", ("W", "FS"): "W",
          ("E", "N"): "E", ("E", "FN"): "W", ("E", "S"): "W", ("E", "FS"): "E"}

results = []
pending = set()
part = {"name": "", "pending": "signoff/pending"}


def check(name, passed, detail):
    key = f"{part['name']}.floorplan_" + re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")
    if key in pending:
        state = "FAIL" if passed else "open"
        detail += f" (row {key} of {part['pending']})" if not passed else f"; remove the row {key} of {part['pending']}"
    else:
        state = "pass" if passed else "FAIL"
    results.append(state)
    print(f"check: {state:4}  {name}: {detail}", flush=True)


def read_pending(path, name):
    """Own rows of one part in the pending list, each keyed NAME.ITEM. Rows with a colon are the
    sign-off's, and rows of the other part are left alone."""
    if not Path(path).exists():
        return set()
    keys = set()
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and not fields[0].startswith("#") and ":" not in fields[0] and fields[0].startswith(f"{name}."):
            keys.add(fields[0])
    return keys


def pair(settings, name):
    """A setting of two numbers, such as a target and its tolerance."""
    values = [float(value) for value in settings[name].split()]
    if len(values) != 2:
        raise ValueError(f"{name} is {settings[name]!r}, not two numbers")
    return tuple(values)


def die_goal(limits, figure):
    """Largest value of a figure that the limits' goals allow."""
    bounds = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == figure and "max" in goal]
    if len(bounds) != 1:
        raise ValueError(f"the limits give {len(bounds)} maxima of {figure}, not one")
    return float(bounds[0])


def read_lef(paths):
    masters = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                name = fields[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif fields[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(fields[1:]).rstrip(" ;")
            elif fields[0] == "SIZE":
                masters[name]["size"] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                pin = fields[1]
                masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL", "x": []}
            elif fields[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin]["direction"] = fields[1]
            elif fields[0] == "USE" and pin:
                masters[name]["pins"][pin]["use"] = fields[1]
            elif fields[0] == "RECT" and pin:
                masters[name]["pins"][pin]["x"] += [float(fields[1]), float(fields[3])]
            elif fields[0] == "END" and len(fields) > 1:
                if fields[1] == pin:
                    pin = None
                elif fields[1] == name:
                    name = None
    return masters


def pin_edge(master):
    edges = set()
    width = master["size"][0]
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND") or not pin["x"]:
            continue
        edges.add("W" if min(pin["x"]) <= 0.001 else "E" if max(pin["x"]) >= width - 0.001 else "inside")
    return edges.pop() if len(edges) == 1 else "mixed"


def read_def(path):
    """Die, rows, components, pins, nets and supply layers of a DEF file."""
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}, "supply_layers": set()}
    section = None
    statement = []
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = [value / design["units"] for value in numbers[:4]]
            elif stripped.startswith("ROW "):
                fields = stripped.split()
                x, y = float(fields[3]), float(fields[4])
                count, step = int(fields[7]), float(fields[11])
                design["rows"].append((x, y, x + count * step, y))
            elif stripped.split(" ")[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = stripped.split(" ")[0]
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        statement.append(stripped)
        if not stripped.endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if section == "COMPONENTS":
            fields = text.split()
            placed = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
            design["components"][fields[1]] = {
                "master": fields[2],
                "status": placed.group(1) if placed else "UNPLACED",
                "x": int(placed.group(2)) / design["units"] if placed else None,
                "y": int(placed.group(3)) / design["units"] if placed else None,
                "orient": placed.group(4) if placed else None,
            }
        elif section == "PINS":
            name = text.split()[1]
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
            layer = re.search(r"\+ LAYER (\S+)", text)
            use = re.search(r"\+ USE (\S+)", text)
            design["pins"][name] = {
                "x": int(placed.group(2)) / design["units"] if placed else None,
                "y": int(placed.group(3)) / design["units"] if placed else None,
                "layer": layer.group(1) if layer else None,
                "layers": set(re.findall(r"\+ LAYER (\S+)", text)),
                "use": use.group(1) if use else "SIGNAL",
            }
        elif section == "NETS":
            name = text.split()[1]
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text)
        elif section == "SPECIALNETS":
            design["supply_layers"] |= set(re.findall(r"(?:ROUTED|NEW) (M\d+)", text))
    return design


def plain(name):
    return name.replace("\\", "")


def box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def core_box(design):
    return (min(row[0] for row in design["rows"]) / design["units"], min(row[1] for row in design["rows"]) / design["units"],
            max(row[2] for row in design["rows"]) / design["units"],
            max(row[3] for row in design["rows"]) / design["units"] + 0.27)


def within(value, target):
    return abs(value - target[0]) <= target[1]


def check_utilization(design, masters, settings, limits):
    """The part's outline targets: utilization and aspect, or a fixed core and the die goal."""
    if not any(name in settings for name in ("floorplan_utilization", "floorplan_aspect", "floorplan_core")):
        raise ValueError("the checks settings give no outline target")
    core = core_box(design)
    area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        size = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += size
        elif master["class"] == "CORE":
            cells += size
    utilization = (cells + macros) / area
    figures = f"{100 * utilization:.1f}% of the core (cells {cells:.0f} um2, macros {macros:.0f} um2, core {area:.0f} um2)"
    if "floorplan_utilization" in settings:
        target = pair(settings, "floorplan_utilization")
        check("utilization", within(utilization, target),
              f"{figures}, target {100 * target[0]:.0f} +- {100 * target[1]:.1f}%")
    else:
        print(f"check: note  utilization: {figures}, not a target of this part", flush=True)
    width, height = core[2] - core[0], core[3] - core[1]
    if "floorplan_aspect" in settings:
        target = pair(settings, "floorplan_aspect")
        check("outline", within(width / height, target) and width > height,
              f"core {width:.2f} x {height:.2f} um, aspect {width / height:.3f} with the long side north, target {target[0]}")
    if "floorplan_core" in settings:
        target = pair(settings, "floorplan_core")
        check("outline", abs(width - target[0]) <= OUTLINE_TOLERANCE and abs(height - target[1]) <= OUTLINE_TOLERANCE
              and width > height,
              f"core {width:.3f} x {height:.3f} um, aspect {width / height:.3f} with the long side north, "
              f"target {target[0]} x {target[1]} um")
    if "floorplan_die_goal" in settings:
        die = design["die"]
        die_area = (die[2] - die[0]) * (die[3] - die[1])
        bound = die_goal(limits, settings["floorplan_die_goal"])
        check("die", die_area <= bound,
              f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {die_area:.0f} um2, "
              f"at most {bound:.0f} um2 ({settings['floorplan_die_goal']} of the limits)")
    return core


def check_macros(design, masters, settings, core):
    components = design["components"]
    bank_master = settings["bank_master"]
    queue_master = settings["queue_master"]
    pair_pattern = re.compile(settings["bank_pair_pattern"], re.I)
    frame_pattern = re.compile(settings["bank_frame_pattern"], re.I)
    index_pattern = re.compile(settings["queue_index_pattern"], re.I)

    # Fixed macros in the core
    macros = {name: component for name, component in components.items()
              if masters[component["master"]]["class"].startswith("BLOCK")}
    loose = [plain(name) for name, component in macros.items() if component["status"] not in ("FIXED", "COVER", "FIRM")]
    outside = [plain(name) for name, component in macros.items()
               if component["x"] is None or box(component, masters)[0] < core[0] - 1e-3
               or box(component, masters)[2] > core[2] + 1e-3 or box(component, masters)[3] > core[3] + 1e-3]
    check("macros fixed in the core", not loose and not outside and len(macros) == 8,
          f"{len(macros)} macros, loose {loose or 'none'}, outside the core {outside or 'none'}")

    # Bank pairs by name
    banks = {}
    for name, component in macros.items():
        if component["master"] != bank_master:
            continue
        pair, frame = pair_pattern.search(plain(name)), frame_pattern.search(plain(name))
        if pair and frame:
            banks[(int(pair.group(1)), frame.group(1).upper())] = component
    found = sorted(banks) == [(pair, frame) for pair in range(3) for frame in "AB"]
    check("six banks in three pairs", found, f"found {sorted(banks)}")
    if not found:
        return
    bank_edge = pin_edge(masters[bank_master])
    boxes = {f"{frame}{pair}": box(banks[(pair, frame)], masters) for pair, frame in banks}
    faces = {f"{frame}{pair}": FACING.get((bank_edge, banks[(pair, frame)]["orient"]), "?") for pair, frame in banks}

    # One row under the fill band, A0 and B2 against the core's sides
    bottoms = {round(value[1], 3) for value in boxes.values()}
    band = core[3] - max(value[3] for value in boxes.values())
    check("bank row", len(bottoms) == 1 and band >= FILL_BAND_MIN,
          f"banks at y {sorted(bottoms)}, fill band of {band:.2f} um above them (at least {FILL_BAND_MIN})")
    check("bank row ends", abs(boxes["A0"][0] - core[0]) <= EDGE_TOLERANCE and abs(core[2] - boxes["B2"][2]) <= EDGE_TOLERANCE,
          f"A0 {boxes['A0'][0] - core[0]:.3f} um from the west core edge, B2 {core[2] - boxes['B2'][2]:.3f} um from the east")

    # Facing pairs across their channels
    for pair in range(3):
        channel = boxes[f"B{pair}"][0] - boxes[f"A{pair}"][2]
        facing = faces[f"A{pair}"] == "E" and faces[f"B{pair}"] == "W"
        check(f"pair {pair}", facing and within(channel, BANK_CHANNEL),
              f"A{pair} pins face {faces[f'A{pair}']}, B{pair} pins face {faces[f'B{pair}']}, "
              f"channel {channel:.3f} um (target {BANK_CHANNEL[0]})")
    for pair in range(2):
        gap = boxes[f"A{pair + 1}"][0] - boxes[f"B{pair}"][2]
        legal = gap == 0 or (gap >= PAIR_GAP_MIN and within(gap, PAIR_GAP))
        check(f"gap between pairs {pair} and {pair + 1}", legal,
              f"{gap:.3f} um (about {PAIR_GAP[0]}, never under {PAIR_GAP_MIN} unless abutting)")
    center = (core[0] + core[2]) / 2
    check("pair 1 over the core center", boxes["A1"][0] <= center <= boxes["B1"][2],
          f"pair 1 from x {boxes['A1'][0]:.3f} to {boxes['B1'][2]:.3f} um, core center at {center:.3f} um")

    # Row select under pair 1, between the pairs that it serves
    rows = [component["x"] for name, component in components.items()
            if plain(name).startswith(ROW_SELECT) and component["x"] is not None]
    mean = sum(rows) / len(rows) if rows else None
    check("row select under pair 1", mean is not None and boxes["A1"][0] <= mean <= boxes["B1"][2],
          f"{len(rows)} cells of {ROW_SELECT}, mean x {mean if mean is None else round(mean, 3)} um, "
          f"pair 1 from x {boxes['A1'][0]:.3f} to {boxes['B1'][2]:.3f} um")

    # Queue pair at the west end of the south band, facing each other, kernel port west of it
    queue = {}
    for name, component in macros.items():
        if component["master"] == queue_master:
            index = index_pattern.findall(plain(name))
            if index:
                queue[int(index[-1])] = component
    if sorted(queue) != [0, 1]:
        check("queue pair", False, f"queue macros found {sorted(queue)}")
        return
    queue_edge = pin_edge(masters[queue_master])
    west, east = sorted(queue.values(), key=lambda component: component["x"])
    west_box, east_box = box(west, masters), box(east, masters)
    west_faces = FACING.get((queue_edge, west["orient"]), "?")
    east_faces = FACING.get((queue_edge, east["orient"]), "?")
    channel = east_box[0] - west_box[2]
    below = max(west_box[3], east_box[3]) <= min(value[1] for value in boxes.values())
    check("queue pair", below and west_box[1] == east_box[1] and west_faces == "E" and east_faces == "W"
          and within(channel, QUEUE_CHANNEL) and east_box[2] < center,
          f"under the bank row {below}, west pins face {west_faces}, east pins face {east_faces}, "
          f"channel {channel:.3f} um, east end at x {east_box[2]:.2f} (core center {center:.2f})")
    check("kernel port band", west_box[0] - core[0] >= KERN_BAND_MIN,
          f"{west_box[0] - core[0]:.2f} um between the west core edge and the queue (at least {KERN_BAND_MIN})")


def check_keepouts(design, masters, settings):
    halo = float(settings["macro_halo"])
    zones = [box(component, masters) for component in design["components"].values()
             if masters[component["master"]]["class"].startswith("BLOCK")]
    zones = [(x0 - halo, y0 - halo, x1 + halo, y1 + halo) for x0, y0, x1, y1 in zones]
    inside = []
    unplaced = 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK"):
            continue
        if component["x"] is None:
            unplaced += 1
            continue
        x0, y0, x1, y1 = box(component, masters)
        for zone in zones:
            if x0 < zone[2] - 1e-3 and zone[0] < x1 - 1e-3 and y0 < zone[3] - 1e-3 and zone[1] < y1 - 1e-3:
                inside.append(plain(name))
                break
    check("cells placed", unplaced == 0, f"{unplaced} cells unplaced")
    check("macro keep-outs", not inside, f"{len(inside)} cells within {halo} um of a macro {inside[:5]}")


def check_channels(floorplan, placed, masters, settings):
    """Each bank pair's channel cells bound to a region in their channel, placed there, and each
    macro's clock gate beside its clock pin. The designs and masters are those of channel_registers."""
    names = settings["channel_cells"].split()
    halo = float(settings["macro_halo"])
    passed = {}

    # Region and group of each pair in the floorplan
    problems = []
    summary = []
    for pair in channel_registers.find_pairs(floorplan, masters):
        cells = set(channel_registers.pair_cells(floorplan, pair, names))
        channel = pair["channel"]
        keep = (channel[0] + halo, channel[1], channel[2] - halo, channel[3])
        groups = [name for name, group in floorplan["groups"].items() if cells & set(group["members"])]
        if not cells or len(groups) != 1 or not cells <= set(floorplan["groups"][groups[0]]["members"]):
            problems.append(f"pair {pair['index']}: {len(cells)} cells in groups {groups or 'none'}")
            continue
        region = floorplan["regions"].get(floorplan["groups"][groups[0]]["region"])
        if region is None or not region["boxes"]:
            problems.append(f"pair {pair['index']}: group {groups[0]} has no region")
            continue
        stray = [box for box in region["boxes"] if not channel_registers.inside(box, keep)]
        if stray:
            problems.append(f"pair {pair['index']}: region box {stray[0]} leaves the channel or enters a keep-out")
            continue
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in region["boxes"])
        summary.append(f"pair {pair['index']} {len(cells)} cells, {len(region['boxes'])} boxes of {area:.0f} um2")
    passed["channel regions"] = not problems
    check("channel regions", not problems, "; ".join(problems or summary))

    # Channel cells placed in their channels
    results = channel_registers.judge_pairs(placed, masters, names)
    outside = [name for result in results for name, _, _ in result["outside"]]
    empty = [result["pair"]["index"] for result in results if not result["cells"]]
    passed["channel registers"] = not outside and not empty
    check("channel registers", passed["channel registers"],
          f"{sum(len(result['cells']) for result in results)} cells in {len(results)} pairs, {len(outside)} outside "
          f"their channel {outside[:3]}" + (f", pairs {empty} without cells" if empty else ""))

    # Clock gate of each macro beside its clock pin
    faults = []
    worst = 0.0
    for result in results:
        for macro, gate, distance in channel_registers.clock_gates(placed, masters, result["pair"], settings["sram_clock_pin"]):
            if distance is None or distance > CLOCK_GATE_REACH:
                faults.append(f"{macro} gate {gate}" + (f" {distance:.1f} um away" if distance is not None else ""))
            else:
                worst = max(worst, distance)
    passed["macro clock gates"] = not faults
    check("macro clock gates", not faults,
          f"{'; '.join(faults[:3]) or f'every bank gate within {worst:.1f} um of its clock pin'} "
          f"(at most {CLOCK_GATE_REACH} um)")
    return passed


def check_pins(design, core):
    die = design["die"]
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    wrong = []
    unplaced = [name for name, pin in signal.items() if pin["x"] is None]
    for name, pin in signal.items():
        if pin["x"] is None:
            continue
        sides = [side for prefix, side in PIN_SIDES if plain(name).startswith(prefix)]
        distances = {"W": pin["x"] - die[0], "E": die[2] - pin["x"], "S": pin["y"] - die[1], "N": die[3] - pin["y"]}
        side = min(distances, key=distances.get)
        if not sides or side != sides[0]:
            wrong.append(f"{plain(name)} on {side}")
        elif side == "N" and not core[0] <= pin["x"] <= core[2]:
            wrong.append(f"{plain(name)} beyond the bank row")
    check("pin sides", not wrong and not unplaced,
          f"{len(signal)} signal pins, {len(wrong)} on a wrong side {wrong[:5]}, {len(unplaced)} unplaced")
    return signal


def check_layers(design, settings, signal, limits):
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    signal_range = [settings["signal_layer_min"], settings["signal_layer_max"]]
    clock_range = [settings["clock_layer_min"], settings["clock_layer_max"]]
    legal = all(layer in SIGNAL_LAYERS for layer in signal_range + clock_range)
    check("signal layers in the settings", legal and signal_range[1] == top_layer and clock_range[1] == top_layer,
          f"signals {'-'.join(signal_range)}, clocks {'-'.join(clock_range)}, the specification's top layer {top_layer}")
    high = [plain(name) for name, pin in signal.items() if pin["layer"] not in SIGNAL_LAYERS]
    check("signal pin layers", not high, f"{len(high)} signal pins above {top_layer} {high[:5]}")
    supply = settings["supply_layers"].split()
    mesh = settings["mesh_layers"].split()
    pins = {layer for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    check("supply layers", supply == ["M8", "M9"] and mesh == supply and pins == {supply_layer}
          and set(supply) <= design["supply_layers"],
          f"settings {supply}, mesh {mesh}, supply pins on {sorted(pins)}, the specification's top supply layer {supply_layer}")


def check_scan(design, masters, settings, listed=None):
    components = design["components"]
    nets = design["nets"]
    scan_pattern = re.compile(settings["scan_flop_pattern"])
    gate_pattern = re.compile(settings["clock_gate_pattern"])
    buffer_pattern = re.compile(settings["buffer_pattern"])
    reset_ports = set(settings["reset_ports"].split())

    # Index pins by net and nets by pin
    net_of = {}
    for net, connections in nets.items():
        for owner, pin in connections:
            net_of[(owner, pin)] = net

    def driver(net):
        for owner, pin in nets.get(net, []):
            if owner == "PIN":
                if design["pins"].get(pin, {}).get("use") != "POWER":
                    return ("PIN", pin)
            elif masters[components[owner]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                return (owner, pin)
        return None

    def source(net):
        for _ in range(64):
            found = driver(net)
            if found is None:
                return None
            owner, pin = found
            if owner == "PIN":
                return plain(pin)
            base = components[owner]["master"].split("_")[0]
            if gate_pattern.search(base):
                net = net_of.get((owner, "CLK"))
            elif buffer_pattern.search(base):
                net = net_of.get((owner, "A"))
            else:
                return None
        return None

    def through_buffers(net):
        """Pins that a net reaches directly, behind buffers that repair inserted, or behind the
        scan_out gates, which pass the chain while scan enable is 1."""
        reached = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for owner, pin in nets.get(current, []):
                passes = owner != "PIN" and (buffer_pattern.search(components[owner]["master"].split("_")[0])
                                             or owner.startswith("scan_out_gate_"))
                if passes and pin == "A":
                    pending.append(net_of.get((owner, "Y")))
                else:
                    reached.append((owner, pin))
        return reached

    # Set aside the spare flops, which stand by their name in an island with clock and scan input
    # on tie cells. A spare whose clock or scan input is driven otherwise is counted as the
    # design's own.
    tie_pattern = re.compile(settings["tie_pattern"])

    def tied(owner, pin):
        found = driver(net_of.get((owner, pin)))
        return found is not None and found[0] != "PIN" and bool(tie_pattern.search(components[found[0]]["master"]))

    flops = {name for name, component in components.items() if scan_pattern.search(component["master"])}
    spares = {name for name in flops if plain(name).startswith(settings["spare_prefix"]) and tied(name, "CLK")
              and tied(name, "SI")}
    flops -= spares

    # Hold the list of used spares to the layout. A listed spare flop is the design's own, and its
    # clock and its place outside the chains are expected.
    listed = listed or {}
    used, faults = used_spares.judge(listed, {name: component["master"] for name, component in components.items()},
                                     nets, settings["spare_prefix"], "the placed design",
                                     speak=lambda text: print(f"check: {text}", flush=True))
    check("used spares", not faults, "; ".join(faults[:5]) or f"{len(used)} spare and tie cells in use, as listed")
    used_flops = flops & set(used_spares.flops(listed))
    sequential = re.compile(settings["sequential_pattern"])
    plain_flops = [plain(name) for name, component in components.items()
                   if sequential.search(component["master"]) and name not in flops and name not in spares]
    check("full scan", not plain_flops, f"{len(flops)} scan flops, {len(plain_flops)} other flops {plain_flops[:5]}, "
          f"{len(spares)} unclocked spare flops set aside")

    chained = set()
    count = int(settings["chain_count"])
    problems = []
    lengths = []
    for index in range(count):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        chain = []
        while net is not None:
            reached = through_buffers(net)
            loads = [(owner, pin) for owner, pin in reached if pin == "SI" and owner in flops]
            ends = [pin for owner, pin in reached if owner == "PIN" and plain(pin) == f"scan_out[{index}]"]
            if ends and not loads:
                break
            if len(loads) != 1 or loads[0][0] in chain:
                problems.append(f"chain {index} breaks after {len(chain)} flops")
                chain = None
                break
            chain.append(loads[0][0])
            net = net_of.get((loads[0][0], "QN"))
        if not chain:
            if chain is not None:
                problems.append(f"chain {index} is empty or has no scan_out")
            lengths.append(0)
            continue
        lengths.append(len(chain))
        chained |= set(chain)
        clocks = {source(net_of.get((flop, "CLK"))) for flop in chain}
        expected = [clock for clock, indexes in CHAINS.items() if index in indexes]
        if clocks != set(expected):
            problems.append(f"chain {index} is on {sorted(map(str, clocks))}, expected {expected}")
        if source(net_of.get((chain[-1], "D"))) in reset_ports:
            problems.append(f"chain {index} ends on the synchroniser first stage {plain(chain[-1])}")
    check("scan chains", count == 16 and not problems,
          f"{count} chains of {min(lengths)} to {max(lengths)} flops, {'; '.join(problems[:5]) or 'clocks unmixed, no chain ends on a synchroniser'}")
    missing = flops - chained - used_flops
    outside = sorted(plain(name) for name in used_flops - chained)
    check("every scan flop chained", not missing and not outside,
          f"{len(missing)} scan flops in no chain {[plain(name) for name in list(missing)[:5]]}"
          + f", {len(outside)} used spare flops in no chain {outside[:5]}")


def moved(text, name, x, y, units):
    """DEF text with one component placed elsewhere."""
    lines = text.split("\n")
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) > 2 and fields[0] == "-" and plain(fields[1]) == name:
            lines[index] = re.sub(r"(\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \))",
                                  lambda match: f"{match.group(1)}{round(x * units)} {round(y * units)}{match.group(2)}", line)
            return "\n".join(lines)
    raise ValueError(f"no component {name} to move")


def rewired(text, owner, pin, net):
    """DEF text in which one pin leaves its net for another, both named as read (without escapes)."""
    escaped = r"\\?".join(re.escape(part) for part in re.split(r"(?=[\[\]])", owner))
    text, count = re.subn(r"\(\s*" + escaped + r"\s+" + re.escape(pin) + r"\s*\)", "", text)
    if count != 1:
        raise ValueError(f"{owner}/{pin} is on {count} nets")
    escaped = r"\\?".join(re.escape(part) for part in re.split(r"(?=[\[\]])", net))
    head = re.compile(r"^(\s*- " + escaped + r")(\s|$)", flags=re.M)
    start = text.find("\nNETS ")
    nets, count = head.subn(lambda match: f"{match.group(1)} ( {owner} {pin} ){match.group(2)}", text[start:], count=1)
    if start < 0 or count != 1:
        raise ValueError(f"no net {net}")
    return text[:start] + nets


def selftest(args):
    """Run the channel checks on the given layout and on bad copies of it, each of which must fail."""
    settings = flow_settings.read_folder(args.settings)
    masters = channel_registers.read_lef(args.lef)
    floorplan_text = Path(args.floorplan).read_text()
    placed_text = Path(args.placed).read_text()
    floorplan = channel_registers.read_def(args.floorplan)
    placed = channel_registers.read_def(args.placed)
    units = placed["units"]

    # Pick a register and a macro clock gate of the west pair, and the region of its group
    pair = channel_registers.find_pairs(placed, masters)[0]
    cells = channel_registers.pair_cells(placed, pair, settings["channel_cells"].split())
    register = sorted(name for name, base in cells.items() if "gate" not in base)[0]
    gate = sorted(name for name, base in cells.items() if base.endswith("u_clock_gate"))[0]
    west = pair["west"]
    group = [group for group in floorplan["groups"].values() if register in group["members"]]
    region = group[0]["region"] if group else None
    gate_place = placed["components"][gate]
    groups = re.compile(r"^GROUPS .*?^END GROUPS\n", flags=re.S | re.M)
    region_line = re.compile(rf"^(\s*- {re.escape(region or '')} )\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)", flags=re.M)
    on_macro = f"( {round(west[0] * units)} {round(west[1] * units)} ) ( {round(west[2] * units)} {round(west[3] * units)} )"
    cases = [
        ("a channel register under its neighbouring macro", "channel registers", floorplan_text,
         moved(placed_text, register, (west[0] + west[2]) / 2, (west[1] + west[3]) / 2, units)),
        ("a macro clock gate 30 um down its channel", "macro clock gates", floorplan_text,
         moved(placed_text, gate, gate_place["x"], gate_place["y"] - 30.0, units)),
        ("a floorplan without groups", "channel regions", groups.sub("", floorplan_text), placed_text),
        ("a region box on a macro", "channel regions",
         region_line.sub(lambda match: match.group(1) + on_macro, floorplan_text, count=1), placed_text),
        ("a missing floorplan", "inputs readable", None, placed_text),
    ]

    print("check: the given layout, which must pass the channel checks", flush=True)
    good = check_channels(floorplan, placed, masters, settings)
    caught = all(good.values())
    with tempfile.TemporaryDirectory(prefix="check_floorplan_") as folder:
        for index, (label, name, floorplan_copy, placed_copy) in enumerate(cases):
            print(f"check: bad input: {label}", flush=True)
            floorplan_path = Path(folder) / f"floorplan_{index}.def"
            placed_path = Path(folder) / f"placed_{index}.def"
            if floorplan_copy is not None:
                floorplan_path.write_text(floorplan_copy)
            placed_path.write_text(placed_copy)
            try:
                found = check_channels(channel_registers.read_def(floorplan_path), channel_registers.read_def(placed_path),
                                       masters, settings)
            except (OSError, ValueError) as error:
                check("inputs readable", False, f"{type(error).__name__}: {error}")
                found = {"inputs readable": False}
            missed = found.get(name, True)
            print(f"check: {'caught' if not missed else 'MISSED'}: {label}", flush=True)
            caught &= not missed

        # Clock a spare flop, which the scan check must then count as the design's own and unchained
        listed = used_spares.read_list(args.used_spares, settings["spare_prefix"])
        scan_path = args.scan_def or args.placed
        if args.scan_def:
            placed_text = Path(scan_path).read_text()
            placed = channel_registers.read_def(scan_path)
        flop = sorted(name for name, component in placed["components"].items()
                      if name.startswith(settings["spare_prefix"]) and name not in listed
                      and re.search(settings["scan_flop_pattern"], component["master"]))
        clock = next(net for net, connections in placed["nets"].items() if any(
            pin == "CLK" and not owner.startswith(settings["spare_prefix"])
            and re.search(settings["scan_flop_pattern"], placed["components"].get(owner, {}).get("master", "")) for owner, pin in connections))
        label = f"spare flop {flop[0]} on clock net {clock}"
        print(f"check: bad input: {label}", flush=True)
        clocked_path = Path(folder) / "placed_clocked.def"
        clocked_path.write_text(rewired(placed_text, flop[0], "CLK", clock))
        start = len(results)
        check_scan(read_def(clocked_path), read_lef(args.lef), settings, listed)
        missed = "FAIL" not in results[start:]
        print(f"check: {'caught' if not missed else 'MISSED'}: {label}", flush=True)
        caught &= not missed

        # List a spare flop that the layout leaves unused, and drop a listed one
        design = read_def(scan_path)
        lef_masters = read_lef(args.lef)
        master = placed["components"][flop[1]]["master"]
        island = flop[1][len(settings["spare_prefix"]):].split("_")[0]
        bad_lists = [(f"a list that also names the unused {flop[1]}",
                      {**listed, flop[1]: {"master": master, "island": island, "use": "not in use", "line": 0}})]
        if listed:
            first = sorted(listed)[0]
            bad_lists.append((f"a list without {first}", {name: entry for name, entry in listed.items() if name != first}))
        for label, bad in bad_lists:
            print(f"check: bad input: {label}", flush=True)
            start = len(results)
            check_scan(design, lef_masters, settings, bad)
            missed = "FAIL" not in results[start:]
            print(f"check: {'caught' if not missed else 'MISSED'}: {label}", flush=True)
            caught &= not missed
    print("SELFTEST PASS: the layout passes the channel checks and every bad input fails" if caught
          else "SELFTEST FAIL: the layout fails a channel check or a bad input passed")
    return 0 if caught else 1


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design and the flow settings to the floorplan and scan targets")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed and stitched design")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="folder of the flow's settings")
    parser.add_argument("--part", required=True, help="name of the part, which keys its rows of the pending list")
    parser.add_argument("--limits", required=True, help="limits of the part, with its die goal")
    parser.add_argument("--pending", default="signoff/pending", help="open items, one row each")
    parser.add_argument("--used-spares", help="spares that a metal-only change put to use, one "
                        "'instance master island use' line each")
    parser.add_argument("--scan-def", help="placed DEF whose connections the scan check reads instead, such as a "
                        "metal-only change's, whose cells stand where they stood")
    parser.add_argument("--selftest", action="store_true", help="run the channel checks on bad copies of the layout, "
                        "and the scan check on a clocked spare flop and on lists of used spares that do not match")
    args = parser.parse_args()

    if args.selftest:
        try:
            return selftest(args)
        except (OSError, KeyError, ValueError, IndexError) as error:
            print(f"check: cannot run the self-test: {type(error).__name__}: {error}")
            print("SELFTEST FAIL")
            return 1

    try:
        part.update(name=args.part, pending=args.pending)
        pending.update(read_pending(args.pending, args.part))
        masters = read_lef(args.lef)
        settings = flow_settings.read_folder(args.settings)
        limits = tomllib.loads(Path(args.limits).read_text())
        print(f"check: reading {args.floorplan}", flush=True)
        floorplan = read_def(args.floorplan)
        print(f"check: reading {args.placed}", flush=True)
        placed = read_def(args.placed)
        unknown = {component["master"] for design in (floorplan, placed) for component in design["components"].values()} - set(masters)
        if unknown:
            raise ValueError(f"no LEF for {sorted(unknown)[:5]}")

        core = check_utilization(floorplan, masters, settings, limits)
        check_macros(placed, masters, settings, core_box(placed))
        check_keepouts(placed, masters, settings)
        lef_views = channel_registers.read_lef(args.lef)
        check_channels(channel_registers.read_def(args.floorplan), channel_registers.read_def(args.placed), lef_views,
                       settings)
        signal = check_pins(placed, core)
        check_layers(placed, settings, signal, limits)
        if args.scan_def:
            print(f"check: reading {args.scan_def} for the scan check", flush=True)
        check_scan(read_def(args.scan_def) if args.scan_def else placed, masters, settings,
                   used_spares.read_list(args.used_spares, settings["spare_prefix"]))
    except (OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        check("inputs readable", False, f"{type(error).__name__}: {error}")

    passed = results.count("pass")
    failed = results.count("FAIL")
    if "open" in results:
        print(f"check: {results.count('open')} open, listed in {args.pending}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
