#!/usr/bin/env python3
# Hand-off timing, netlist and parasitics read-back

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
READBACK = ROOT / "flow" / "handoff_readback.tcl"
TOP = "frc_sampler"
CORNERS = {"SS": "slow", "FF": "fast"}
MODES = ("func", "shift")
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
INTERFACES = (("fill", "fill_"), ("kernel", "kern_"), ("output", "out_"), ("AXI4-Lite", "axil_"),
              ("scan", "scan_"), ("resets", "core_rst_n cfg_rst_n"))

# The model may differ from the block by this much at a port, in ps. Measured at SS on the late
# clock-to-output of out_tdata[38], among the ports that differ most: at its table's own clock
# slews and loads the model stands up to 0.71 ps above the block. Linear interpolation adds
# 0.18 ps in load at the SDC's 4 fF (points 1.39 and 5.76 fF) and takes off 0.37 ps in clock
# slew at 49.4 ps (points 40 and 80 ps). The SDC's BUFx4 brings the block's clock through
# core_clk's 9 fF port wire 0.97 ps sooner than a ramp of the slew that it gives into the model's
# lumped pin capacitance. With the SDC's derates these add up to 1.45 ps, rounded up to 2 ps.
# These parts were measured on the layout tool's own parasitics. On the sign-off's parasitics of
# the 1.1 layout the largest difference was 1.84 ps, at scan_out[11] in the shift model at SS,
# which has not been taken apart.
TOLERANCE_PS = 2.0

# The model's pin capacitance may differ from the load of the block's port net, wire and pins, by
# this much, in fF. The model is indexed by the slew that a driving cell gives into its pin
# capacitance, so equal loads give model and block the same slew: 0.01 fF moves the BUFx4's slew
# by 0.04 ps near 11 fF at SS (3.4 ps a fF). The port slews in the block's reports are taken at
# the driving cell's output into the port wire, which on a long wire stands several ps above the
# lumped value, so they are not compared.
CAPACITANCE_FF = 0.01


def say(text):
    print(f"handoff timing: {text}", flush=True)


def liberty_name(mode, label):
    return f"{TOP}_{label}.lib" if mode == "func" else f"{TOP}_{mode}_{label}.lib"


def port_interface(name):
    for label, prefixes in INTERFACES:
        if any(name.startswith(prefix) for prefix in prefixes.split()):
            return label
    return "other"


# Netlist, wrapper and DEF

def read_ports(netlist):
    with open(netlist) as handle:
        text = handle.read(400000)
    start = text.find(f"module {TOP} (")
    header = text.find(");", start)
    if start < 0 or header < 0:
        raise ValueError(f"{netlist} has no module {TOP}")
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;\s*$")
    ports = []
    for line in text[header + 2:].splitlines():
        match = declaration.match(line)
        if match:
            kind, high, low, name = match.groups()
            ports.append((kind, name, None if high is None else (int(high), int(low))))
        elif line.strip() or ports:
            break
    if not ports:
        raise ValueError(f"{netlist} declares no ports in module {TOP}")
    return ports


def bits(ports):
    names = []
    for _, name, width in ports:
        if width is None:
            names.append(name)
        else:
            high, low = width
            names.extend(f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1))
    return names


def write_wrapper(ports, path):
    lines = [f"module {TOP}_model ({', '.join(name for _, name, _ in ports)});"]
    for kind, name, width in ports:
        lines.append(f"  {kind} {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};")
    lines.append(f"  {TOP} u_block ({', '.join(f'.{name}({name})' for _, name, _ in ports)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def count_logic_components(def_file):
    count = 0
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return count
            elif inside:
                match = re.match(r"^\s*-\s+\S+\s+(\S+)", line)
                if match and not PHYSICAL.match(match.group(1)):
                    count += 1
    raise ValueError(f"{def_file} has no COMPONENTS section")


def liberty_pins(path):
    text = Path(path).read_text()
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if not cell or cell.group(1) != TOP:
        raise ValueError(f"{path} holds no cell {TOP}")
    names = set(re.findall(r"\bpin\s*\(\s*\"?([^\")]+?)\"?\s*\)", text))
    return names - {"VDD", "VSS"}


def liberty_loads(path):
    text = Path(path).read_text()
    loads = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+?)\"?\s*\)\s*\{", text):
        depth, end = 1, match.end()
        while depth and end < len(text):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        header = text[match.end():end].split("timing()", 1)[0]
        if not re.search(r"direction\s*:\s*input\s*;", header):
            continue
        values = [float(value) for value in re.findall(r"\b(?:rise_|fall_)?capacitance\s*:\s*([\d.]+)", header)]
        values += [float(value) for value in re.findall(r"capacitance_range\s*\(\s*([\d.]+)\s*,", header)]
        if values:
            loads[match.group(1)] = (min(values), max(values))
    if not loads:
        raise ValueError(f"{path} gives no input pin capacitance")
    return loads


def read_loads(path):
    loads = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            raise ValueError(f"{path} line {number} is not 'PORT LOW HIGH': {line!r}")
        loads[fields[0]] = (float(fields[1]), float(fields[2]))
    if not loads:
        raise ValueError(f"{path} lists no port loads")
    return loads


def unknown_masters(netlist, masters):
    known = set(Path(masters).read_text().split())
    if not known:
        raise ValueError(f"{masters} lists no cells")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    unknown = {}
    with open(netlist) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) not in keywords and match.group(1) not in known:
                unknown[match.group(1)] = unknown.get(match.group(1), 0) + 1
    return unknown


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            raise ValueError(f"{path} line {number} is not 'CHAIN CLOCK FLOP': {line!r}")
        chains.setdefault(int(fields[0]), {"clock": fields[1], "flops": []})["flops"].append(fields[2])
    return chains


# Reports

def read_summary(path):
    summary = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "crossing" and len(fields) == 5:
            summary.setdefault("crossings", {})[f"{fields[1]} {fields[2]} {fields[3]}"] = float(fields[4])
        elif len(fields) == 2:
            summary[fields[0]] = fields[1]
        else:
            raise ValueError(f"{path}: unparsed line {line!r}")
    return summary


LINE = re.compile(r"^\s*((?:-?\d+\.\d+\s+)*)(?:[v^]\s+)?(\S.*?)\s*$")


def parse_line(line):
    match = LINE.match(line)
    if not match or not match.group(1):
        return None
    numbers = [float(value) for value in match.group(1).split()]
    slew = numbers[0] if len(numbers) == 3 else None
    return {"slew": slew, "delay": numbers[-2] if len(numbers) >= 2 else None, "time": numbers[-1],
            "text": match.group(2)}


def measure(port, direction, side, route, lines):
    launch, capture = [], []
    part = launch
    for line in lines:
        entry = parse_line(line)
        if entry is None:
            continue
        if entry["text"] == "data arrival time":
            if part is launch:
                part = capture
                launch.append(entry)
            continue
        if entry["text"] == "data required time":
            capture.append(entry)
            break
        part.append(entry)
    if not capture or capture[-1]["text"] != "data required time":
        raise ValueError(f"report of {port} has no data arrival and required time")

    def find(entries, pattern):
        return [entry for entry in entries if re.fullmatch(pattern, entry["text"])]

    def clock_pins(entries):
        return [entry for entry in find(entries, r"(\S+) \(in\)") if entry["text"] != f"{port} (in)"]

    arrival = launch[-1]["time"]
    required = capture[-1]["time"]
    exception = find(capture, r"(max|min)_delay")
    if exception:
        return {"kind": "bound", "value": None}

    # A path from an input port to an output port is measured from the input port, whose external
    # delay the block counts from its mean clock arrival and the model from the clock pin
    if route == "through":
        external = [index for index, entry in enumerate(launch) if entry["text"] == "input external delay"]
        start = find(launch[external[0]:], r"(\S+) \(in\)") if external else []
        if not start or not find(capture, r"output external delay"):
            raise ValueError(f"report of {port} between ports lacks its input port or output delay")
        return {"kind": "through", "value": arrival - start[0]["time"], "slew": start[0]["slew"]}
    if direction == "output":
        clock = clock_pins(launch)
        if not clock:
            raise ValueError(f"report of {port} shows no clock port in the launch path")
        return {"kind": "output", "value": arrival - clock[0]["time"], "clock_slew": clock[0]["slew"],
                "clock_time": clock[0]["time"]}
    check = find(capture, r"library (setup|hold) time")
    pin = find(launch, re.escape(f"{port} (in)"))
    clock = clock_pins(capture)
    uncertainty = find(capture, r"clock uncertainty")
    if not check or not pin or not clock or not uncertainty:
        raise ValueError(f"report of {port} lacks its check, port, clock or uncertainty line")
    data = arrival - pin[0]["time"]
    window = required - uncertainty[0]["delay"] - clock[0]["time"]
    value = data - window if side == "max" else window - data
    return {"kind": "setup" if side == "max" else "hold", "value": value,
            "slew": pin[0]["slew"], "clock_slew": clock[0]["slew"], "clock_time": clock[0]["time"]}


def read_paths(path):
    paths = {}
    header = re.compile(r"^readback: path (\S+) (input|output) (rise|fall) (max|min) (internal:\S+|through)$")
    current = None
    lines = []

    def close():
        if current is None:
            return
        port, direction, edge, side, route = current
        body = "\n".join(lines)
        if "No paths found" in body:
            result = {"kind": "none", "value": None}
        else:
            result = measure(port, direction, side, route, lines)
        paths[(port, edge, side, route)] = dict(result, direction=direction)

    for line in Path(path).read_text().splitlines():
        match = header.match(line)
        if match:
            close()
            current = match.groups()
            lines = []
        elif current is not None:
            lines.append(line)
    close()
    if not paths:
        raise ValueError(f"{path} holds no port reports")
    return paths


# Sessions

def run_session(layout_run, role, corner, out, files, sdc, log):
    environment = dict(os.environ, HANDOFF_ROLE=role, HANDOFF_CORNER=corner, HANDOFF_OUT=str(out),
                       HANDOFF_SDC=str(sdc), **{key: str(value) for key, value in files.items()})
    Path(out).mkdir(parents=True, exist_ok=True)
    for name in ("summary.txt", "paths.txt", "scan_chains.txt", "masters.txt", "port_loads.txt"):
        (Path(out) / name).unlink(missing_ok=True)
    command = shlex.split(layout_run) + [str(READBACK)]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=ROOT).returncode
    text = Path(log).read_text()
    for line in text.splitlines():
        if line.startswith("readback:") and "port paths" not in line:
            say(f"  {line[10:]}")
    if status != 0:
        say(f"  {role} session at {corner} ended with {status}, log in {log}")
    return status


def compare(block, model):
    rows = []
    for key in sorted(set(block) | set(model)):
        port, edge, side, route = key
        left = block.get(key, {"kind": "none", "value": None})
        right = model.get(key, {"kind": "none", "value": None})
        row = {"port": port, "edge": edge, "side": side, "route": route, "interface": port_interface(port),
               "block_kind": left["kind"], "model_kind": right["kind"],
               "block_ps": left["value"], "model_ps": right["value"]}
        if left["kind"] == "none" and right["kind"] == "none":
            row["state"] = "no arc"
        elif left["kind"] == "bound":
            row["state"] = "bound only"
        elif left["kind"] != right["kind"]:
            row["state"] = "FAIL"
            row["reason"] = f"the block has a {left['kind']} path and the model a {right['kind']} one"
        else:
            row["difference_ps"] = right["value"] - left["value"]
            gaps = [abs(left[name] - right[name]) for name in ("slew", "clock_slew")
                    if left.get(name) is not None and right.get(name) is not None]
            row["slew_gap_ps"] = max(gaps) if gaps else 0.0
            if left.get("clock_time") is not None and right.get("clock_time") is not None:
                row["clock_lag_ps"] = right["clock_time"] - left["clock_time"]
            row["state"] = "pass"
            if abs(row["difference_ps"]) > TOLERANCE_PS:
                row["state"] = "FAIL"
                row["reason"] = f"differs by {row['difference_ps']:+.2f} ps"
        rows.append(row)
    return rows


def check_corner(args, mode, label, files, work):
    corner = CORNERS[label]
    sdc = args.sdc[mode]
    results = {"mode": mode, "corner": label}
    passed = True
    corner_label = label
    label = f"{mode} {label}"

    say(f"{label}: block from {files['HANDOFF_NETLIST']} with {files['HANDOFF_SPEF']} and {sdc.name}")
    block_out = work / f"block_{mode}_{corner_label}"
    status = run_session(args.layout_run, "block", corner, block_out, files, sdc, work / f"block_{mode}_{corner_label}.log")
    unknown = unknown_masters(files["HANDOFF_NETLIST"], block_out / "masters.txt")
    fine = not unknown
    passed &= fine
    say(f"{label}: " + (f"{sum(unknown.values())} instances of {len(unknown)} masters without a timing view: "
                         f"{' '.join(sorted(unknown)[:5])}" if unknown else "every master has a timing view")
        + f"  {'pass' if fine else 'FAIL'}")
    if status != 0 or not (block_out / "summary.txt").exists():
        say(f"{label}: FAIL the netlist does not link, or the session stopped")
        return False, dict(results, link="FAIL", unknown=sorted(unknown))
    summary = read_summary(block_out / "summary.txt")
    for key in ("link", "instances", "unknown", "unannotated_loaded", "unannotated_unloaded", "reports"):
        if key not in summary:
            raise ValueError(f"{block_out}/summary.txt has no {key}")
    results["instances"] = int(summary["instances"])
    results["unknown"] = int(summary["unknown"])
    results["unannotated_loaded"] = int(summary["unannotated_loaded"])
    results["unannotated_unloaded"] = int(summary["unannotated_unloaded"])
    results["crossings"] = summary.get("crossings", {})
    fine = len(results["crossings"]) == 4
    passed &= fine
    say(f"{label}: worst slack between the clocks "
        + ", ".join(f"{key} {value:+.1f}" for key, value in sorted(results["crossings"].items()))
        + f"  {'pass' if fine else 'FAIL'}")
    fine = summary["link"] == "passed" and results["unknown"] == 0
    passed &= fine
    say(f"{label}: netlist links, {results['instances']} instances, {results['unknown']} without a timing view  "
        f"{'pass' if fine else 'FAIL'}")
    fine = results["instances"] == args.logic_components
    passed &= fine
    say(f"{label}: {results['instances']} instances against {args.logic_components} logic components in the final DEF  "
        f"{'pass' if fine else 'FAIL'}")
    fine = results["unannotated_loaded"] == 0
    passed &= fine
    say(f"{label}: SPEF leaves out {results['unannotated_loaded']} loaded nets, and {results['unannotated_unloaded']} "
        f"drivers without a load  {'pass' if fine else 'FAIL'}")

    if (mode, corner_label) == args.chain_corner:
        chains = read_chains(block_out / "scan_chains.txt")
        reference = read_chains(args.chains)
        fine = chains == reference and len(chains) == 16
        passed &= fine
        results["chains"] = {index: {"clock": chain["clock"], "length": len(chain["flops"])}
                             for index, chain in sorted(chains.items())}
        lengths = [len(chains[index]["flops"]) for index in sorted(chains)]
        say(f"{label}: {len(chains)} chains traced in the netlist, {min(lengths)} to {max(lengths)} flops, "
            f"{'equal to' if chains == reference else 'DIFFERENT FROM'} the flow's listing  {'pass' if fine else 'FAIL'}")

    say(f"{label}: model {files['HANDOFF_LIBERTY']} in a netlist of one instance")
    model_out = work / f"model_{mode}_{corner_label}"
    status = run_session(args.layout_run, "model", corner, model_out, files, sdc, work / f"model_{mode}_{corner_label}.log")
    if status != 0 or not (model_out / "paths.txt").exists():
        say(f"{label}: FAIL the model does not link or the session stopped")
        return False, dict(results, model="FAIL")

    pins = liberty_pins(files["HANDOFF_LIBERTY"])
    expected = set(bits(read_ports(files["HANDOFF_NETLIST"])))
    fine = pins == expected
    passed &= fine
    extra, lacking = sorted(pins - expected), sorted(expected - pins)
    say(f"{label}: model pins {len(pins)}, netlist ports {len(expected)}"
        + (f", model only {extra[:5]}" if extra else "") + (f", netlist only {lacking[:5]}" if lacking else "")
        + f"  {'pass' if fine else 'FAIL'}")

    model_loads = liberty_loads(files["HANDOFF_LIBERTY"])
    block_loads = read_loads(block_out / "port_loads.txt")
    gaps = {name: max(abs(model_loads[name][0] - block_loads[name][0]), abs(model_loads[name][1] - block_loads[name][1]))
            for name in set(model_loads) & set(block_loads)}
    unmatched = sorted(set(model_loads) ^ set(block_loads))
    worst = max(gaps, key=gaps.get)
    results["load_gap_ff"] = gaps[worst]
    fine = not unmatched and gaps[worst] <= CAPACITANCE_FF
    passed &= fine
    say(f"{label}: {len(gaps)} input pin capacitances against the block's port nets, worst {worst} "
        f"{model_loads[worst][1]:.4f} against {block_loads[worst][1]:.4f} fF, {gaps[worst]:.4f} fF apart (allowed "
        f"{CAPACITANCE_FF})" + (f", unmatched {unmatched[:5]}" if unmatched else "") + f"  {'pass' if fine else 'FAIL'}")

    rows = compare(read_paths(block_out / "paths.txt"), read_paths(model_out / "paths.txt"))
    results["rows"] = rows
    compared = [row for row in rows if "difference_ps" in row]
    failed = [row for row in rows if row["state"] == "FAIL"]
    for row in failed[:20]:
        say(f"{label}: FAIL {row['port']} {row['edge']} {row['side']} {row['route']}: {row['reason']}")
    worst = max((abs(row["difference_ps"]) for row in compared), default=0.0)
    say(f"{label}: {len(compared)} port timings compared, worst difference {worst:.2f} ps (tolerance "
        f"{TOLERANCE_PS:.1f}), {len(failed)} failed  {'pass' if not failed else 'FAIL'}")
    results["slew_gap_ps"] = max((row["slew_gap_ps"] for row in compared), default=0.0)
    say(f"{label}: the driving cells' slews at the block's port wires stand up to {results['slew_gap_ps']:.2f} ps "
        f"from those at the model's pins (not compared)")
    passed &= not failed and len(compared) > 0
    through = sorted({row["port"] for row in compared if row["route"] == "through"})
    say(f"{label}: {len(through)} ports with paths straight to or from another port: "
        f"{' '.join(through[:8])}{' ...' if len(through) > 8 else ''}")
    states = {}
    for row in rows:
        states.setdefault(row["port"], set()).add(row["state"])
    for state in ("no arc", "bound only"):
        names = sorted(port for port, found in states.items() if found <= {state, "no arc"} and state in found)
        say(f"{label}: {len(names)} ports with '{state}' only: {' '.join(names[:8])}{' ...' if len(names) > 8 else ''}")
    return passed, results


def run_checks(args, views, work):
    work.mkdir(parents=True, exist_ok=True)
    ports = read_ports(views["netlist"])
    wrapper = work / f"{TOP}_model.v"
    write_wrapper(ports, wrapper)
    results = {"tolerance_ps": TOLERANCE_PS, "capacitance_ff": CAPACITANCE_FF, "modes": {}}
    passed = True
    for mode in args.sdc:
        for label in args.corners:
            files = {"HANDOFF_NETLIST": views["netlist"], "HANDOFF_SPEF": views[f"spef_{label}"],
                     "HANDOFF_LIBERTY": views[f"lib_{mode}_{label}"], "HANDOFF_LEF": views["lef"],
                     "HANDOFF_WRAPPER": wrapper}
            fine, corner_results = check_corner(args, mode, label, files, work)
            results["modes"].setdefault(mode, {"sdc": str(args.sdc[mode]), "corners": {}})["corners"][label] = \
                corner_results
            passed &= fine
    return passed, results


# Bad inputs

def bad_liberty(good, bad, pin="fill_tvalid", kind="setup_rising"):
    text = Path(good).read_text()
    start = text.find(f'pin("{pin}")')
    at = text.find(f"timing_type : {kind}", start)
    values = text.find("values(", at)
    end = text.find(");", values)
    if min(start, at, values, end) < 0:
        raise ValueError(f"{good} has no {kind} table at {pin}")
    shifted = re.sub(r"-?\d+\.?\d*", lambda number: f"{float(number.group(0)) + 10.0:.2f}", text[values + 7:end])
    Path(bad).write_text(text[:values + 7] + shifted + text[end:])
    return f"{pin}'s {kind.split('_')[0]} tables 10 ps later in {Path(good).name}"


def bad_scan_liberty(good, bad):
    return bad_liberty(good, bad, "scan_en", "setup_rising")


def bad_pin_load(good, bad):
    text = Path(good).read_text()
    start = text.find('pin("core_clk")')
    end = text.find("timing()", start)
    if min(start, end) < 0:
        raise ValueError(f"{good} has no core_clk pin")
    header = re.sub(r"(capacitance\s*:\s*|capacitance_range\s*\(\s*|,\s*)([\d.]+)",
                    lambda number: f"{number.group(1)}{float(number.group(2)) - 9.0:.6f}", text[start:end])
    Path(bad).write_text(text[:start] + header + text[end:])
    return "core_clk's pin capacitance without its 9 fF port wire"


def bad_netlist(good, bad):
    text = Path(good).read_text()
    match = re.search(r"^(\s*)BUFx4_ASAP7_75t_R(\s+input\d+\s*\()", text, re.M)
    if not match:
        raise ValueError(f"{good} has no port buffer to rename")
    Path(bad).write_text(text[:match.start()] + match.group(1) + "BUFx4_ASAP7_75t_Q" + match.group(2) + text[match.end():])
    return "a port buffer of an unknown master"


def bad_spef(good, bad):
    text = Path(good).read_text()
    code = re.search(r"^(\*\d+) fill_tdata\[0\]$", text, re.M)
    if not code:
        raise ValueError(f"{good} does not map the net fill_tdata[0]")
    start = re.search(rf"^\*D_NET {re.escape(code.group(1))} ", text, re.M)
    end = text.find("*END", start.start()) if start else -1
    if end < 0:
        raise ValueError(f"{good} has no parasitics of fill_tdata[0]")
    Path(bad).write_text(text[:start.start()] + text[end + 4:])
    return "the parasitics of fill_tdata[0] left out"


def bad_chains(good, bad):
    lines = Path(good).read_text().splitlines()
    Path(bad).write_text("\n".join(line for line in lines if not line.startswith("3 ")) + "\n")
    return "chain 3 missing from the flow's listing"


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off netlist, SPEF and Liberty back and time the "
                                     "model against the block")
    parser.add_argument("--layout-run", required=True, help="command that runs a layout tool script")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--cell", required=True, help="cell name of the views: the part's name")
    parser.add_argument("--sdc", required=True, nargs="+", help="constraints of each mode, as MODE=FILE")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--chains", required=True, help="the flow's scan chain listing")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--work", required=True)
    parser.add_argument("--json", help="results file")
    parser.add_argument("--selftest", action="store_true", help="run bad copies of the views, which must fail")
    args = parser.parse_args()
    global TOP
    TOP = args.cell
    os.environ["HANDOFF_CELL"] = TOP

    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    folder = Path(args.views).resolve()
    views = {"netlist": folder / f"{TOP}.v", "lef": folder / f"{TOP}.lef"}
    try:
        sdc = {}
        for value in args.sdc:
            mode, _, path = value.partition("=")
            if mode not in MODES or not path:
                raise ValueError(f"'{value}' is not MODE=FILE with MODE one of {' '.join(MODES)}")
            sdc[mode] = Path(path).resolve()
        args.sdc = sdc
        args.chain_corner = (next(iter(args.sdc)), args.corners[0])
        for label in CORNERS:
            views[f"spef_{label}"] = folder / f"{TOP}_{label}.spef"
            for mode in args.sdc:
                views[f"lib_{mode}_{label}"] = folder / liberty_name(mode, label)
        for path in list(views.values()) + list(args.sdc.values()) + [Path(args.def_file), Path(args.chains)]:
            if not path.exists():
                raise ValueError(f"{path} is missing")
        args.logic_components = count_logic_components(args.def_file)
        if not args.selftest:
            passed, results = run_checks(args, views, work)
            if args.json:
                Path(args.json).write_text(json.dumps(results, indent=1) + "\n")
            print(f"HANDOFF TIMING {'PASS' if passed else 'FAIL'}")
            return 0 if passed else 1

        label = args.corners[0]
        args.corners = [label]
        cases = []
        makers = [("liberty", bad_liberty, f"lib_func_{label}"), ("load", bad_pin_load, f"lib_func_{label}"),
                  ("netlist", bad_netlist, "netlist"), ("spef", bad_spef, f"spef_{label}")]
        if "shift" in args.sdc:
            makers.append(("scan", bad_scan_liberty, f"lib_shift_{label}"))
        for name, maker, key in makers:
            bad = work / "bad" / name / Path(views[key]).name
            bad.parent.mkdir(parents=True, exist_ok=True)
            cases.append((maker(views[key], bad), dict(views, **{key: bad}), args.chains))
        bad = work / "bad" / "chains" / "scan_chains.txt"
        bad.parent.mkdir(parents=True, exist_ok=True)
        cases.append((bad_chains(args.chains, bad), views, bad))
        caught = True
        for index, (text, bad_views, chains) in enumerate(cases):
            say(f"bad input: {text}")
            args.chains = chains
            try:
                passed, _ = run_checks(args, bad_views, work / f"case{index}")
            except (OSError, ValueError) as error:
                say(f"cannot run: {error}")
                passed = False
            print(f"HANDOFF TIMING {'PASS' if passed else 'FAIL'} (bad input: {text})")
            caught &= not passed
        print("SELFTEST PASS: every bad input fails" if caught else "SELFTEST FAIL: a bad input passed")
        return 0 if caught else 1
    except (OSError, ValueError) as error:
        say(f"cannot run: {error}")
        print("HANDOFF TIMING FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
