#!/usr/bin/env python3
# Clock tree trace of routed layouts

import argparse
import json
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

from channel_registers import read_channel_cells

CLOCKS = ("core_clk", "cfg_clk")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
GATE = re.compile(r"^ICG")
CHANNEL_SCOPE = re.compile(r"^g_bank_pair\[(\d)\]\.u_bank_pair\.(.*)$")
MACRO = re.compile(r"u_macro$")


def say(text):
    print(f"clock trace: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Components with master and place, and every net's pins."""
    components = {}
    nets = {}
    section = None
    current = None
    text = Path(path).read_text()
    for statement in text.split(";"):
        fields = statement.split()
        if not fields:
            continue
        if fields[0] == "END":
            section = None
            fields = fields[2:]
            if not fields:
                continue
        if fields[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS"):
            section = fields[0]
            fields = fields[2:]
            if not fields:
                continue
        if section == "COMPONENTS" and fields[0] == "-":
            name = plain(fields[1])
            place = None
            if "PLACED" in fields or "FIXED" in fields:
                index = fields.index("PLACED") if "PLACED" in fields else fields.index("FIXED")
                place = (int(fields[index + 2]) / 1000.0, int(fields[index + 3]) / 1000.0)
            components[name] = (fields[2], place)
        elif section == "NETS" and fields[0] == "-":
            current = plain(fields[1])
            pins = []
            position = 2
            while position < len(fields) and fields[position] == "(":
                pins.append((plain(fields[position + 1]), fields[position + 2]))
                position += 4
            nets[current] = pins
    if not components or not nets:
        raise ValueError(f"{path}: no components or nets read")
    return components, nets


def read_regions(path):
    """Boxes of each region in a DEF's REGIONS section."""
    boxes = []
    text = Path(path).read_text()
    match = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, flags=re.M | re.S)
    if not match:
        raise ValueError(f"{path} has no REGIONS section")
    for line in match.group(1).split(";"):
        fields = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        for low, high in zip(fields[0::2], fields[1::2]):
            boxes.append((int(low[0]) / 1000, int(low[1]) / 1000, int(high[0]) / 1000, int(high[1]) / 1000))
    if not boxes:
        raise ValueError(f"{path}: no region boxes read")
    return boxes


def inside(place, boxes):
    return place is not None and any(x0 <= place[0] <= x1 and y0 <= place[1] <= y1 for x0, y0, x1, y1 in boxes)


def trace(components, nets, clock):
    """Walk the tree from the clock port; give each sink its buffer and gate depth and wire."""
    by_pin = {}
    for net, pins in nets.items():
        for pin in pins:
            by_pin[pin] = net
    start = next((net for net, pins in nets.items() if ("PIN", clock) in pins), None)
    if start is None:
        raise ValueError(f"no net on port {clock}")
    sinks = {}
    buffers = []
    frontier = [(start, 0, 0, 0.0, None)]
    seen = set()
    while frontier:
        net, depth, gates, wire, driver = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in nets[net]:
            if instance == "PIN":
                continue
            master, place = components[instance]
            step = 0.0
            if driver and place:
                step = abs(place[0] - driver[0]) + abs(place[1] - driver[1])
            if BUFFER.match(master) and pin == "A":
                out = by_pin.get((instance, "Y"))
                buffers.append((instance, master, place, depth + 1))
                if out:
                    frontier.append((out, depth + 1, gates, wire + step, place))
            elif GATE.match(master) and pin == "CLK":
                out = by_pin.get((instance, "GCLK"))
                if out:
                    frontier.append((out, depth, gates + 1, wire + step, place))
            elif pin in ("CLK", "clk"):
                sinks[instance] = {"master": master, "place": place, "depth": depth, "gates": gates,
                                   "wire": wire + step}
    return sinks, buffers


def read_sinks(path):
    reference = {}
    arrivals = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "reference":
            if len(fields) != 4:
                raise ValueError(f"{path} line {number}: unparsed reference line")
            reference[fields[1]] = float(fields[3]) * 1000
        elif fields[0] == "sink":
            if len(fields) != 4:
                raise ValueError(f"{path} line {number}: unparsed sink line")
            arrivals[fields[2].rsplit("/", 1)[0]] = (fields[1], float(fields[3]) * 1000)
    if not reference or not arrivals:
        raise ValueError(f"{path} has no reference or sink lines")
    return reference, arrivals


def channel_member(name, cells):
    match = CHANNEL_SCOPE.match(name)
    if not match:
        return None
    rest = match.group(2)
    for cell in cells:
        if rest == cell or rest.startswith(cell + "[") or rest.startswith(cell + "$") or rest.startswith(cell + "."):
            return int(match.group(1))
    return None


def summary(values):
    if not values:
        return "-"
    return f"{statistics.mean(values):.1f} ({min(values):.1f} to {max(values):.1f}, {len(values)})"


def main():
    parser = argparse.ArgumentParser(description="Trace the register clock tree of layouts")
    parser.add_argument("--layout", nargs=3, action="append", metavar=("LABEL", "DEF", "SIGNOFF"), required=True)
    parser.add_argument("--regions", required=True, help="a DEF whose REGIONS section gives the channel strips")
    parser.add_argument("--settings", required=True, help="floorplan settings of the part, which list channel_cells")
    parser.add_argument("--json", help="write the figures here")
    args = parser.parse_args()
    cells = read_channel_cells(args.settings)
    figures = {}
    try:
        boxes = read_regions(args.regions)
        for label, def_file, signoff in args.layout:
            say(f"{label}: reading {def_file}")
            components, nets = read_def(def_file)
            result = {}
            for corner in ("SS",):
                reference, arrivals = read_sinks(Path(signoff) / "timing" / "func" / corner / "sta.tsv")
                result["reference"] = reference
            sinks, buffers = trace(components, nets, "core_clk")
            cfg_sinks, cfg_buffers = trace(components, nets, "cfg_clk")
            groups = defaultdict(list)
            depth = defaultdict(list)
            wire = defaultdict(list)
            for name, sink in sinks.items():
                if MACRO.search(name):
                    continue
                arrival = arrivals.get(name)
                if arrival is None:
                    continue
                pair = channel_member(name, cells)
                group = "channel" if pair is not None else "other"
                groups[group].append(arrival[1])
                depth[group].append(sink["depth"])
                wire[group].append(sink["wire"])
            hold = [(name, master, place) for name, (master, place) in components.items() if name.startswith("hold")]
            # Tree buffers that feed channel registers, by where they stand
            feeding = {}
            by_pin = {}
            for net, pins in nets.items():
                for pin in pins:
                    by_pin[pin] = net
            drivers = {}
            for net, pins in nets.items():
                for instance, pin in pins:
                    if instance != "PIN" and pin in ("Y", "GCLK"):
                        drivers[net] = instance
            for name, sink in sinks.items():
                if MACRO.search(name) or channel_member(name, cells) is None:
                    continue
                instance, pin = name, "CLK"
                level = 0
                while True:
                    net = by_pin.get((instance, pin))
                    driver = drivers.get(net)
                    if driver is None:
                        break
                    master = components[driver][0]
                    if BUFFER.match(master):
                        feeding[driver] = "leaf" if level == 0 else feeding.get(driver, "upper")
                        instance, pin = driver, "A"
                    elif GATE.match(master):
                        instance, pin = driver, "CLK"
                    else:
                        break
                    level += 1
            result["channel_tree_buffers"] = {
                kind: {"in channel": sum(1 for b, k in feeding.items() if k == kind and inside(components[b][1], boxes)),
                       "outside": sum(1 for b, k in feeding.items() if k == kind and not inside(components[b][1], boxes))}
                for kind in ("leaf", "upper")}
            result["hold_in_channels"] = sum(1 for h in hold if inside(h[2], boxes))
            result["core_groups"] = {group: summary(values) for group, values in groups.items()}
            result["core_depth"] = {group: summary(values) for group, values in depth.items()}
            result["core_wire"] = {group: summary(values) for group, values in wire.items()}
            result["tree_buffers"] = {"core_clk": len(buffers), "cfg_clk": len(cfg_buffers)}
            result["buffer_masters"] = dict(sorted(
                ((master, sum(1 for b in buffers if b[1] == master)) for master in {b[1] for b in buffers})))
            result["hold_buffers"] = len(hold)
            figures[label] = result
            say(f"{label}: {json.dumps(result)}")
    except (OSError, ValueError, KeyError) as error:
        say(f"FAIL {error}")
        return 1
    if args.json:
        Path(args.json).write_text(json.dumps(figures, indent=1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
