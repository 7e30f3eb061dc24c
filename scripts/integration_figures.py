#!/usr/bin/env python3
# Integration figures from the layout, the sign-off and the hand-off read-back

import argparse
import hashlib
import json
import re
import sys
from collections import Counter
from pathlib import Path

import flow_settings
import used_spares

ROOT = Path(__file__).resolve().parent.parent
TOP = "frc_sampler"
CORNERS = ("SS", "TT", "FF")
GROUPS = (("fill_*", "fill_"), ("kern_*", "kern_"), ("out_*", "out_"), ("axil_*", "axil_"),
          ("core_clk", "core_clk"), ("cfg_clk", "cfg_clk"), ("core_rst_n", "core_rst_n"),
          ("cfg_rst_n", "cfg_rst_n"), ("scan_*", "scan_"))
INTERFACES = (("Tile fill", "fill_"), ("Kernel", "kern_"), ("Pixel output", "out_"), ("AXI4-Lite", "axil_"))
EDGE_NAMES = {"north_ports": "North", "west_ports": "West", "east_ports": "East", "south_ports": "South"}


def say(text):
    print(f"integration figures: {text}", flush=True)


def um(value):
    return f"{value / 1000:.3f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


# Layout

def read_settings(folder):
    return flow_settings.require(flow_settings.read_folder(folder, ["floorplan"]),
                                 list(EDGE_NAMES) + ["vertical_pin_layer", "horizontal_pin_layer"], f"{folder}/floorplan.tcl")


def read_def(path):
    pins = {}
    die = None
    current = None
    origin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                die = tuple(int(value) for value in re.findall(r"-?\d+", line)[:4])
            elif words[0] == "PINS":
                current = {}
            elif words[0] == "END" and words[1:2] == ["PINS"]:
                break
            elif current is not None and words[0] == "-":
                current = {"name": words[1], "shapes": []}
                pins[words[1]] = current
            elif current is not None and words[:2] == ["+", "LAYER"]:
                numbers = [int(value) for value in re.findall(r"-?\d+", line.split(None, 3)[3])]
                current["shapes"].append((words[2], numbers[:4]))
            elif current is not None and words[0] == "+" and words[1] in ("FIXED", "PLACED"):
                if words[-2] != "N":
                    raise ValueError(f"pin {current['name']} stands {words[-2]}, which is not handled")
                origin = [int(value) for value in re.findall(r"-?\d+", line)[:2]]
                current["shapes"] = [(layer, (rect[0] + origin[0], rect[1] + origin[1], rect[2] + origin[0],
                                              rect[3] + origin[1])) for layer, rect in current["shapes"]]
    if die is None or not pins:
        raise ValueError(f"{path} has no DIEAREA or PINS")
    return die, pins


def read_spares(path, prefix):
    """Spare cells of a DEF by island, with their places."""
    islands = {}
    pattern = re.compile(r"^\s*-\s+(" + re.escape(prefix) + r"(\w+?)_(?:tie_)?\d+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name, island, master, x, y = match.groups()
                islands.setdefault(island, []).append((master, int(x), int(y)))
    if not islands:
        raise ValueError(f"{path} holds no cell named {prefix}*")
    return islands


def pin_rows(die, pins, settings, groups=GROUPS):
    rows = []
    for label, prefix in groups:
        names = [name for name in pins if name.startswith(prefix)]
        edges = [EDGE_NAMES[key] for key in EDGE_NAMES if any(prefix.startswith(entry) or entry.startswith(prefix)
                                                               for entry in settings[key].split())]
        if not names or len(edges) != 1:
            raise ValueError(f"ports {label} are {len(names)} and stand on {edges}")
        layers = sorted({layer for name in names for layer, _ in pins[name]["shapes"]})
        along = 0 if edges[0] in ("North", "South") else 1
        centers = sorted((rect[along] + rect[along + 2]) / 2 for name in names for _, rect in pins[name]["shapes"])
        span = f"{um(centers[0])} to {um(centers[-1])}" if len(centers) > 1 else um(centers[0])
        steps = sorted({after - before for before, after in zip(centers, centers[1:])})
        pitch = "-" if not steps else um(steps[0]) if len(steps) == 1 else f"{um(steps[0])} to {um(steps[-1])}"
        axis = "x" if along == 0 else "y"
        rows.append((label, edges[0], ", ".join(layers), str(len(names)), f"{axis} = {span}", pitch))
    return rows


def supply_rows(pins):
    rows = []
    for net in ("VDD", "VSS"):
        shapes = sorted(rect for layer, rect in pins[net]["shapes"])
        layers = sorted({layer for layer, _ in pins[net]["shapes"]})
        centers = [(rect[0] + rect[2]) / 2 for rect in shapes]
        pitches = sorted({round(b - a) for a, b in zip(centers, centers[1:])})
        widths = sorted({rect[2] - rect[0] for rect in shapes})
        if len(pitches) != 1 or len(widths) != 1:
            raise ValueError(f"{net} straps are not evenly spaced: pitches {pitches}, widths {widths}")
        rows.append((net, ", ".join(layers), str(len(shapes)), um(centers[0]), um(centers[-1]), um(pitches[0]),
                     um(widths[0]), f"{um(shapes[0][1])} to {um(shapes[0][3])}"))
    return rows


# Netlist and constraints

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")


def read_netlist(path):
    text = Path(path).read_text()
    start = text.find(f"module {TOP} (")
    header = text.find(");", start)
    if start < 0 or header < 0:
        raise ValueError(f"{path} has no module {TOP}")
    instances = {}
    for match in INSTANCE.finditer(text, header + 2):
        master, name, pins = match.groups()
        instances[name.lstrip("\\")] = (master, {pin: net.lstrip("\\") for pin, net in CONNECTION.findall(pins)})
    if not instances:
        raise ValueError(f"{path} holds no instances")
    return instances


def scan_enable_tree(instances):
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    ends = Counter()
    depth = 0
    frontier = [("scan_en", 0)]
    while frontier:
        net, level = frontier.pop()
        depth = max(depth, level)
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if BUFFER.match(master):
                if pin == "A" and "Y" in pins:
                    frontier.append((pins["Y"], level + 1))
            elif master.startswith("SDF") and pin == "SE":
                ends["scan flops"] += 1
            elif master.startswith("ICG") and pin == "SE":
                ends["clock gates"] += 1
            elif name.startswith("scan_out_gate"):
                ends["scan_out gates"] += 1
            else:
                ends[f"{master} pin {pin}"] += 1
    if not ends:
        raise ValueError("scan_en reaches no pin in the netlist")
    return ends, depth


def read_sdc(path):
    text = Path(path).read_text()
    periods = {name: float(value) for value, name in
               re.findall(r"create_clock\s+-name\s+\S+\s+-period\s+([\d.]+)\s+\[get_ports\s+(\w+)\]", text)}
    budgets = {}
    for kind, outside, value, target in re.findall(
            r"^set_(input|output)_delay\s+\{\*\}\$(\w+)_outside\s+-max\s+(\$?\w+)\s+(.*)$", text, re.M):
        for _, prefix in INTERFACES:
            if prefix in target:
                budgets[(prefix, kind)] = (f"{outside}_clk", value)
    variables = dict(re.findall(r"^set\s+(\w+)\s+([\d.]+)\s*$", text, re.M))
    if not periods:
        raise ValueError(f"{path} creates no clock with a period")
    return {"periods": periods, "budgets": budgets, "variables": variables}


# Sign-off

def read_timing(path):
    facts = {"reference": {}, "sinks": {}, "slacks": []}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "reference" and len(fields) == 4:
            facts["reference"][fields[1]] = float(fields[3]) * 1000
        elif fields[0] == "sink" and len(fields) == 4:
            facts["sinks"][fields[2].rsplit("/", 1)[0]] = (fields[1], float(fields[3]) * 1000)
        elif fields[0] == "slack":
            if len(fields) != 7:
                raise ValueError(f"{path} line {number}: unparsed slack line")
            facts["slacks"].append({"side": fields[1], "port_end": fields[3] == "1", "slack": float(fields[4]) * 1000,
                                    "end": fields[5], "start": fields[6]})
    if not facts["reference"] or not facts["sinks"] or not facts["slacks"]:
        raise ValueError(f"{path} lacks reference, sink or slack lines")
    return facts


def port_slacks(facts, ports, prefix):
    found = {}
    registers = set()
    for entry in facts["slacks"]:
        if entry["port_end"] and entry["end"].startswith(prefix):
            key = ("output", entry["side"])
            registers.add(entry["start"].rsplit("/", 1)[0])
        elif entry["start"] in ports and entry["start"].startswith(prefix):
            key = ("input", entry["side"])
            registers.add(entry["end"].rsplit("/", 1)[0])
        else:
            continue
        found[key] = min(found.get(key, entry["slack"]), entry["slack"])
    return found, registers


def scan_enable_slacks(facts, instances):
    found = {}
    for entry in facts["slacks"]:
        if entry["start"] != "scan_en":
            continue
        if entry["port_end"]:
            kind = "scan_out"
        else:
            master = instances.get(entry["end"].rsplit("/", 1)[0], ("",))[0]
            kind = "clock gates" if master.startswith("ICG") else "scan flops" if master.startswith("SDF") else "other"
        key = (kind, entry["side"])
        if key not in found or entry["slack"] < found[key][0]:
            found[key] = (entry["slack"], entry["end"])
    return found


def ir_rows(report, limits_text):
    limit = re.search(r"^ir_drop_pct\s*=\s*([\d.]+)", limits_text, re.M)
    if not limit:
        raise ValueError("the limits give no ir_drop_pct")
    rows = []
    for item in report["checks"]["ir"]["items"]:
        match = re.match(r"([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV", item["text"])
        if not match:
            raise ValueError(f"sign-off IR item {item['name']} is unparsed: {item['text']}")
        rows.append((item["name"].split("/")[-1], f"{float(match.group(1)):.2f}%", f"{float(match.group(2)):.1f} mV",
                     f"{limit.group(1)}%"))
    return rows


def stale_note(stale, mode):
    if mode not in stale:
        return ""
    return f"\n\nThe sign-off measured these with an earlier {stale[mode]} than the one in the repository."


def fmt(value):
    return "n/a" if value is None else f"{value:+.1f}"


def main():
    global TOP
    parser = argparse.ArgumentParser(description="Write the integration notes' figures")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off report folder")
    parser.add_argument("--readback", required=True, help="hand-off read-back folder")
    parser.add_argument("--netlist", required=True, help="hand-off netlist")
    parser.add_argument("--settings", required=True, help="flow settings folder")
    parser.add_argument("--limits", required=True, help="the specification's limits")
    parser.add_argument("--sdc", nargs=2, metavar=("FUNC", "SHIFT"),
                        default=[f"constraints/{TOP}.func.sdc", f"constraints/{TOP}.shift.sdc"],
                        help="constraints of the func and shift modes that the sign-off read")
    parser.add_argument("--used-spares", help="spares that a metal-only change put to use, one "
                        "'instance master island use' line each, which must match the DEF")
    parser.add_argument("--cell", default=TOP, help="cell name of the hand-off netlist: the part's name")
    parser.add_argument("--part", default="standard", help="the part, named in the file's header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    TOP = args.cell

    try:
        signoff = Path(args.signoff)
        say(f"reading {args.def_file}")
        digest = hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest()
        report = json.loads((signoff / "report.json").read_text())
        # A report of an ECO also holds the DEF of the layout that it started from, so the DEF is
        # found by its path. A sign-off run from another folder names it by another path, and then
        # the one input of the same file name must hold it.
        signed = [value for key, value in report["inputs"].items() if Path(key) == Path(args.def_file)]
        if not signed:
            signed = [value for key, value in report["inputs"].items() if Path(key).name == Path(args.def_file).name]
            say(f"no sign-off input is named {args.def_file}, so its {len(signed)} inputs named "
                f"{Path(args.def_file).name} are compared")
        if signed != [digest]:
            raise ValueError(f"the sign-off report in {signoff} was made on another final DEF")
        say(f"sign-off verdict {report['verdict']} on this DEF")
        # An SDC is the one that the sign-off read if the report holds its digest under any name,
        # because a release's constraints can have moved since
        stale = {}
        for mode, name in zip(("func", "shift"), args.sdc):
            if hashlib.sha256((ROOT / name).read_bytes()).hexdigest() not in report["inputs"].values():
                stale[mode] = name
                say(f"warning: the sign-off read another {name} than the checkout's, and its {mode} figures say so")
        die, pins = read_def(args.def_file)
        settings = read_settings(args.settings)
        readback = json.loads((Path(args.readback) / "timing.json").read_text())
        layout = json.loads((Path(args.readback) / "layout.json").read_text())
        if not layout.get("passed"):
            raise ValueError("the LEF and GDS read-back did not pass")
        modes = readback.get("modes", {})
        if "func" not in modes or "shift" not in modes:
            raise ValueError("the read-back holds no func and shift models")
        say(f"reading {args.netlist}")
        instances = read_netlist(args.netlist)
        constraints = {mode: read_sdc(name) for mode, name in zip(("func", "shift"), args.sdc)}

        parts = {}
        sources = [("Final DEF", args.def_file, f"sha256 {digest[:16]}"),
                   ("Sign-off report", str(signoff), f"verdict {report['verdict']}"),
                   ("Hand-off read-back", args.readback, "timing, SPEF and layout checks"),
                   ("Hand-off netlist", args.netlist, f"{len(instances)} instances")]
        if args.used_spares:
            sources.append(("Used spares", args.used_spares, "checked against the DEF"))
        parts["source"] = table(("Input", "Where", "Identity"), sources)
        parts["outline"] = table(("Figure", "Value"), [
            ("Die", f"{um(die[2] - die[0])} by {um(die[3] - die[1])} um"),
            ("Signal pins", str(sum(1 for pin in pins.values() if pin["name"] not in ("VDD", "VSS"))))])
        parts["pins"] = table(("Ports", "Edge", "Layer", "Pins", "Pin centers (um)", "Pitch (um)"),
                              pin_rows(die, pins, settings))
        rows = []
        for label, prefix in INTERFACES:
            budget = {kind: constraints["func"]["budgets"].get((prefix, kind)) for kind in ("input", "output")}
            if not any(budget.values()):
                raise ValueError(f"the func constraints give {prefix}* no port budget")
            clock = next(value[0] for value in budget.values() if value)
            edge = pin_rows(die, {name: pin for name, pin in pins.items() if name.startswith(prefix)}, settings,
                            [(f"{prefix}*", prefix)])[0][1]
            rows.append((f"{prefix}*", edge, clock, *(f"{budget[kind][1]} ps" if budget[kind] else "none"
                                                       for kind in ("input", "output"))))
        parts["port_budgets"] = table(("Ports", "Edge", "Clock", "Input delay", "Output delay"), rows)
        parts["supply"] = table(("Net", "Layer", "Straps", "First x (um)", "Last x (um)", "Pitch (um)", "Width (um)",
                                 "y (um)"), supply_rows(pins))

        timing = {}
        for mode in ("func", "shift"):
            for corner in CORNERS:
                path = signoff / "timing" / mode / corner / "sta.tsv"
                say(f"reading {path}")
                timing[(mode, corner)] = read_timing(path)
        ports = set(pins)

        rows = []
        clock_rows = []
        registers = {}
        for name, prefix in INTERFACES:
            for corner in CORNERS:
                found, regs = port_slacks(timing[("func", corner)], ports, prefix)
                registers.setdefault(corner, set()).update(regs)
                rows.append((name if corner == "SS" else "", corner, fmt(found.get(("input", "max"))),
                             fmt(found.get(("input", "min"))), fmt(found.get(("output", "max"))),
                             fmt(found.get(("output", "min")))))
        parts["budgets"] = table(("Interface", "Corner", "Input setup", "Input hold", "Output setup", "Output hold"),
                                 rows) + stale_note(stale, "func")

        rows = []
        for corner in CORNERS:
            # Keep scan_en, which the shift mode times as an input too, out of the scan_in columns
            inputs, _ = port_slacks(timing[("shift", corner)], ports, "scan_in")
            outputs, _ = port_slacks(timing[("shift", corner)], ports, "scan_out")
            rows.append((corner, fmt(inputs.get(("input", "max"))), fmt(inputs.get(("input", "min"))),
                         fmt(outputs.get(("output", "max"))), fmt(outputs.get(("output", "min")))))
        shift = constraints["shift"]
        window = {name: shift["variables"].get(f"tester_{name}")
                  for name in ("input_min", "input_max", "output_min", "output_max")}
        if None in window.values():
            raise ValueError(f"{args.sdc[1]} does not set the tester window "
                             f"({', '.join(f'tester_{name}' for name, value in window.items() if value is None)})")
        parts["scan_budgets"] = table(("Corner", "scan_in setup", "scan_in hold", "scan_out setup", "scan_out hold"),
                                      rows) + stale_note(stale, "shift")
        parts["shift_window"] = table(("Figure", "Value"), [
            ("Shift period, core_clk and cfg_clk", f"{shift['periods']['core_clk']:.0f} ps and "
                                                   f"{shift['periods']['cfg_clk']:.0f} ps"),
            ("Input delay of every data input", f"{window['input_min']} to {window['input_max']} ps"),
            ("Output delay of every output", f"{window['output_min']} to {window['output_max']} ps")])

        # Trace scan_en's tree in the netlist and take its slack from the sign-off
        ends, depth = scan_enable_tree(instances)
        parts["scan_tree"] = table(("Pins that scan_en reaches", "Count"),
                                   [(kind, f"{count:,}") for kind, count in sorted(ends.items())]
                                   + [("Buffers, inverters and delay cells on the longest way", str(depth))])
        rows = []
        worst = {}
        for corner in CORNERS:
            found = scan_enable_slacks(timing[("shift", corner)], instances)
            rows.append((corner, *(fmt(found.get((kind, side), (None,))[0])
                                   for side in ("max", "min") for kind in ("scan flops", "clock gates", "scan_out"))))
            worst[corner] = found
        parts["scan_enable"] = table(("Corner", "Setup at flops", "At clock gates", "At scan_out", "Hold at flops",
                                      "At clock gates", "At scan_out"), rows) + stale_note(stale, "shift")
        pins_only = {key: value for key, value in worst["SS"].items() if key[0] != "scan_out"}
        setup = min((value for key, value in pins_only.items() if key[1] == "max"), default=None)
        hold = min((value for key, value in pins_only.items() if key[1] == "min"), default=None)
        if setup and hold:
            parts["scan_enable"] += (f"\n\nAt SS the worst setup at an SE pin is at {setup[1]}, and the worst hold "
                                     f"at {hold[1]}.")

        crossing_rows = []
        for corner in CORNERS:
            facts = timing[("func", corner)]
            for clock in ("core_clk", "cfg_clk"):
                arrivals = [facts["sinks"][name][1] for name in registers[corner]
                            if name in facts["sinks"] and facts["sinks"][name][0] == clock]
                if not arrivals:
                    raise ValueError(f"no port register of {clock} at {corner}")
                clock_rows.append((clock, corner, f"{facts['reference'][clock]:.1f}",
                                   f"{min(arrivals):.1f} to {max(arrivals):.1f}", str(len(arrivals))))

        # A cfg_clk pin that rises late by s gives the paths into cfg_clk s more setup and s less hold
        # slack, and the paths out of it the reverse
        for corner, results in modes["func"]["corners"].items():
            crossing = results.get("crossings", {})
            keys = ["core_clk cfg_clk max", "core_clk cfg_clk min", "cfg_clk core_clk max", "cfg_clk core_clk min"]
            if any(key not in crossing for key in keys):
                raise ValueError(f"the read-back at {corner} has no slack between the clocks in each direction")
            late = min(crossing["core_clk cfg_clk min"], crossing["cfg_clk core_clk max"])
            early = min(crossing["core_clk cfg_clk max"], crossing["cfg_clk core_clk min"])
            facts = timing[("func", corner)]
            crossing_rows.append((corner, f"{facts['reference']['cfg_clk'] - facts['reference']['core_clk']:+.1f}",
                                  *(fmt(crossing[key]) for key in keys), f"{-early:.1f} to {late:+.1f}"))
        parts["clocks"] = table(("Clock", "Corner", "Mean of all registers (ps)", "Port registers (ps)", "Port registers"),
                                clock_rows)
        parts["crossings"] = table(("Corner", "cfg_clk less core_clk (ps)", "Into cfg_clk, setup", "Hold",
                                    "Into core_clk, setup", "Hold", "cfg_clk pin late by (ps)"), crossing_rows)

        chains = next(iter(modes["func"]["corners"].values())).get("chains")
        if not chains or len(chains) != 16:
            raise ValueError("the read-back traced no 16 chains")
        parts["chains"] = table(("Chain", "Clock", "Flops"),
                                [(index, chain["clock"], str(chain["length"])) for index, chain in chains.items()])

        # Spare islands, each with its centre, the cells in use and the cells left
        spare_prefix = flow_settings.require(flow_settings.read_folder(args.settings, ["common"]), ["spare_prefix"],
                                             f"{args.settings}/common.tcl")["spare_prefix"]
        islands = read_spares(args.def_file, spare_prefix)

        # Hold the list of used spares to the DEF, and stop on any fault of the list
        listed = used_spares.read_list(args.used_spares, spare_prefix)
        masters, nets = used_spares.from_def(args.def_file)
        used, faults = used_spares.judge(listed, masters, nets, spare_prefix, Path(args.def_file).name, speak=say)
        for fault in faults:
            say(f"FAIL {fault}")
        if faults:
            raise ValueError(f"the list of used spares ({args.used_spares or 'none'}) does not match the layout")

        def mix(names):
            counts = Counter(masters[name].split("_ASAP7")[0] for name in names)
            return ", ".join(f"{count} {kind}" if count > 1 else kind for kind, count in sorted(counts.items())) or "-"

        rows = []
        for island, cells in sorted(islands.items(), key=lambda item: (min(c[2] for c in item[1]), min(c[1] for c in item[1]))):
            names = sorted(name for name in masters if name.startswith(spare_prefix)
                           and used_spares.island_of(name, spare_prefix) == island)
            if len(names) != len(cells):
                raise ValueError(f"island {island} holds {len(cells)} placed cells and {len(names)} components")
            x = sum(c[1] for c in cells) / len(cells)
            y = sum(c[2] for c in cells) / len(cells)
            rows.append((island, f"{um(x)}, {um(y)}", str(len(cells)), mix(n for n in names if n in used),
                         mix(n for n in names if n not in used)))
        total = sum(len(cells) for cells in islands.values())
        whole = sum(1 for island in islands if not any(used_spares.island_of(name, spare_prefix) == island for name in used))
        parts["spares"] = table(("Island", "Centre (um)", "Cells", "In use", "Left"), rows) + \
            (f"\n\n{total} spare and tie cells stand in {len(islands)} islands. {len(used)} are in use and "
             f"{total - len(used)} are left, and {whole} islands have every cell left.")
        parts["spares_used"] = table(("Instance", "Cell", "Island", "Use"),
                                     [(name, entry["master"], entry["island"], entry["use"])
                                      for name, entry in sorted(listed.items(), key=lambda item: item[1]["line"])]) \
            if listed else "No spare cell is in use."

        parts["power"] = table(("Rail", "Static IR drop", "Drop", "Limit"), ir_rows(report, Path(args.limits).read_text()))
        figures = report["figures"]
        parts["power_total"] = table(("Figure", "Sign-off, workload in func at TT"), [
            ("Total power (estimate)", f"{figures['power_mw']:.1f} mW"),
            ("SRAM macros (estimate)", f"{figures['macro_power_mw']:.1f} mW"),
            ("Clock tree", f"{figures['clock_power_mw']:.1f} mW"),
            ("Leakage", f"{figures['leakage_power_mw']:.2f} mW")])

        rows = []
        lags = []
        for mode, results_of_mode in modes.items():
            for corner, results in results_of_mode["corners"].items():
                compared = [row for row in results["rows"] if "difference_ps" in row]
                lags += [row["clock_lag_ps"] for row in compared if row.get("clock_lag_ps") is not None]
                for kind in ("setup", "hold", "output", "through"):
                    values = [row["difference_ps"] for row in compared if row["block_kind"] == kind]
                    if not values:
                        continue
                    label = {"setup": "Setup", "hold": "Hold", "output": "Clock to output",
                             "through": "Input to output"}[kind]
                    rows.append((mode, corner, label, str(len(values)), f"{min(values):+.2f} to {max(values):+.2f}"))
        parts["models"] = table(("Mode", "Corner", "Arc", "Compared", "Model less block (ps)"), rows) + \
            f"\n\nThe read-back allows {readback['tolerance_ps']:.1f} ps either way."
        if lags:
            parts["models"] += (f" With the SDC's driving cell, the models see a clock pin up to {max(lags):.1f} ps "
                                f"later than the block does.")

        # Budgets of the shift models at their pins, from the models' own timing in the read-back.
        # Setup and hold count from the clock pin's edge, as the models' checks do.
        rows = []
        for corner, results in modes["shift"]["corners"].items():
            budget = {}
            for row in results["rows"]:
                if row.get("model_ps") is None or not row["port"].startswith("scan_"):
                    continue
                group = row["port"].split("[")[0]
                if group != "scan_out" and row["route"] == "through":
                    continue
                clock = row["route"].split(":", 1)[1] if row["route"].startswith("internal:") else "scan_en"
                value = row["model_ps"]
                entry = budget.setdefault((group, clock), {})
                key = (row["model_kind"], row["side"])
                pick = min if row["model_kind"] in ("output", "through") and row["side"] == "min" else max
                entry[key] = pick(entry.get(key, value), value)
            for (group, clock), entry in sorted(budget.items()):
                def cell(kind, side):
                    value = entry.get((kind, side))
                    return "-" if value is None else f"{value:.1f}"
                if group.startswith("scan_out"):
                    kind = "output" if clock != "scan_en" else "through"
                    rows.append((corner, group, clock, "-", "-", cell(kind, "min"), cell(kind, "max")))
                else:
                    rows.append((corner, group, clock, cell("setup", "max"), cell("hold", "min"), "-", "-"))
        parts["shift_models"] = table(("Corner", "Ports", "From or to", "Setup (ps)", "Hold (ps)", "Delay, min (ps)",
                                       "Delay, max (ps)"), rows)

        command = "make integration-figures" + ("" if args.part == "standard" else f" PART={args.part}")
        lines = [f".. Generated by scripts/integration_figures.py ('{command}') from the final DEF,",
                 f"   the sign-off report, the hand-off netlist{',' if args.used_spares else ' and'} its read-back"
                 f"{' and the list of used spares' if args.used_spares else ''}. Do not edit by hand.",
                 f"   DEF sha256 {digest}", ""]
        for name, text in parts.items():
            lines += [f".. part {name}", "", text, ""]
        lines += [".. part end", ""]
        Path(args.out).write_text("\n".join(lines))
        say(f"wrote {args.out}")
        return 0
    except (OSError, ValueError, KeyError, StopIteration) as error:
        say(f"cannot run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
