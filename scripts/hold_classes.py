#!/usr/bin/env python3
# Hold buffers by class

import argparse
import re
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

# A hold buffer is a cell named hold<N>. Hold repair names every cell that it adds so, in the clock
# tree stage, the ECO stage, the scan shift repair and the late repair of the fill inputs, and no
# other step uses the prefix, so the name is what the final stage counts too. The cell must still be
# a one-input buffer or delay cell, because a later sizing could have made it something else.
HOLD_PREFIX = "hold"
HOLD_CELL = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")

# Input buffers that hold repair sized to delay cells keep their input* name. They are counted
# apart, because they are the ports' own buffers and not added cells.
INPUT_PREFIX = "input"
DELAY_CELL = re.compile(r"^HB\w*_ASAP7_75t_(R|L|SL)$")

REGISTER_CELL = re.compile(r"^(ASYNC_DFF|DFF|SDF)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
TIE_CELL = re.compile(r"^TIE")
SCAN_INPUT_PINS = {"SI", "SE"}
CLOCK_PINS = {"CLK"}

TOKEN = re.compile(r"\s+|\\(?P<escaped>\S+)|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)|(?P<constant>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)"
                   r"|(?P<number>\d+)|(?P<symbol>[()\[\]{},.:;])")


class HoldError(Exception):
    pass


def say(text):
    print(f"hold classes: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


# LEF pins

def read_pins(paths):
    """Direction of every pin of every master, and which masters are blocks."""
    masters = {}
    blocks = set()
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                master = fields[1]
                masters[master] = {}
            elif master is None:
                continue
            elif fields[0] == "CLASS" and pin is None and fields[1] == "BLOCK":
                blocks.add(master)
            elif fields[0] == "PIN":
                pin = fields[1]
            elif fields[0] == "DIRECTION" and pin is not None:
                masters[master][pin] = fields[1]
            elif fields[0] == "END" and len(fields) > 1:
                if fields[1] == pin:
                    pin = None
                elif fields[1] == master:
                    master = None
    if not masters:
        raise HoldError("the LEF files hold no macros")
    return masters, blocks


def pin_bits(pins, name):
    """Bit pins of a pin name in a master, most significant first."""
    if name in pins:
        return [name]
    indices = sorted((int(match.group(1)) for pin in pins
                      for match in [re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin)] if match), reverse=True)
    return [f"{name}[{index}]" for index in indices]


# Netlist

def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise HoldError(f"line {line}: cannot read {text[position:position + 30]!r}")
        value = match.group()
        line += value.count("\n")
        position = match.end()
        kind = match.lastgroup
        if kind is None:
            continue
        yield (kind, match.group("escaped") if kind == "escaped" else value), line


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    current = []
    for token, line in tokens(text):
        if token == ("name", "endmodule") and not current:
            yield [token], line
            continue
        current.append(token)
        if token == ("symbol", ";"):
            yield current, line
            current = []
    if current:
        raise HoldError("the netlist ends inside a statement")


class Netlist:
    def __init__(self):
        self.name = None
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = defaultdict(list)

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def words(tokens_of):
    return [value for _, value in tokens_of]


def expression_bits(netlist, items, line):
    """Net bits of a connection, most significant first. A constant gives None for each bit."""
    bits = []
    index = 0
    while index < len(items):
        kind, value = items[index]
        if value in ("{", "}", ","):
            index += 1
            continue
        if kind == "constant":
            width = int(value.split("'")[0])
            bits.extend([None] * width)
            index += 1
            continue
        if kind not in ("name", "escaped"):
            raise HoldError(f"line {line}: cannot read the connection at {value!r}")
        following = [item[1] for item in items[index + 1:index + 6]]
        if following[:1] == ["["] and len(following) >= 3 and following[2] == "]":
            bits.append(f"{value}[{following[1]}]")
            index += 4
        elif following[:1] == ["["] and len(following) >= 5 and following[2] == ":" and following[4] == "]":
            high, low = int(following[1]), int(following[3])
            step = -1 if high >= low else 1
            bits.extend(f"{value}[{bit}]" for bit in range(high, low + step, step))
            index += 6
        else:
            bits.extend(netlist.bits(value))
            index += 1
    return bits


def read_netlist(path, masters):
    netlist = Netlist()
    for statement, line in statements(Path(path).read_text()):
        head = statement[0][1]
        if head == "module":
            if netlist.name is not None:
                raise HoldError(f"line {line}: a second module, and this script reads a flat netlist")
            netlist.name = statement[1][1]
        elif head == "endmodule":
            continue
        elif head in ("input", "output", "inout", "wire"):
            body = words(statement[1:-1])
            width = None
            if body and body[0] == "[":
                width = (int(body[1]), int(body[3]))
                body = body[5:]
            for name in body:
                if name == ",":
                    continue
                if width:
                    netlist.widths[name] = width
                if head != "wire":
                    for bit in netlist.bits(name):
                        netlist.ports[bit] = head
        elif head == "assign":
            raise HoldError(f"line {line}: an assign, which this script does not follow")
        else:
            read_instance(netlist, statement, line, masters)
    if netlist.name is None:
        raise HoldError(f"{path} holds no module")

    # Connect the ports as drivers and loads
    for bit, direction in netlist.ports.items():
        if direction == "input":
            netlist.drivers[bit] = ("port", bit)
        elif direction == "output":
            netlist.loads[bit].append(("port", bit))
    return netlist


def read_instance(netlist, statement, line, masters):
    master = statement[0][1]
    if len(statement) < 4 or statement[2][1] != "(":
        raise HoldError(f"line {line}: cannot read the instance of {master}")
    name = plain(statement[1][1])
    if master not in masters:
        raise HoldError(f"line {line}: {name} is a {master}, which the LEF files do not hold")
    pins = masters[master]
    connections = {}
    body = statement[3:-2]
    index = 0
    while index < len(body):
        if body[index][1] == ",":
            index += 1
            continue
        if body[index][1] != "." or index + 2 >= len(body) or body[index + 2][1] != "(":
            raise HoldError(f"line {line}: {name} has a connection that is not by name")
        pin = body[index + 1][1]
        depth = 0
        end = index + 2
        while True:
            depth += body[end][1] == "("
            depth -= body[end][1] == ")"
            if depth == 0:
                break
            end += 1
            if end >= len(body):
                raise HoldError(f"line {line}: pin {pin} of {name} is not closed")
        nets = expression_bits(netlist, body[index + 3:end], line)
        bit_pins = pin_bits(pins, pin)
        if not nets:
            index = end + 1
            continue
        if len(bit_pins) != len(nets):
            raise HoldError(f"line {line}: pin {pin} of {name} has {len(bit_pins)} bits and {len(nets)} nets")
        for bit_pin, net in zip(bit_pins, nets):
            if net is None:
                continue
            connections[bit_pin] = net
            direction = pins[bit_pin]
            if direction == "OUTPUT":
                if net in netlist.drivers:
                    raise HoldError(f"line {line}: net {net} has two drivers")
                netlist.drivers[net] = (name, bit_pin)
            elif direction == "INPUT":
                netlist.loads[net].append((name, bit_pin))
            else:
                raise HoldError(f"line {line}: pin {bit_pin} of {name} is {direction}")
        index = end + 1
    netlist.cells[name] = master
    netlist.pins[name] = connections


# Cones

class Design:
    """A netlist with the kinds of its cells, as the classes need them."""

    def __init__(self, netlist, masters, blocks):
        self.netlist = netlist
        self.masters = masters
        self.blocks = blocks

    def kind(self, name):
        if name == "port":
            return "port"
        master = self.netlist.cells[name]
        if name.startswith(HOLD_PREFIX):
            return "hold"
        if master in self.blocks:
            return "sram"
        if REGISTER_CELL.match(master) or CLOCK_GATE_CELL.match(master):
            return "register"
        if TIE_CELL.match(master):
            return "tie"
        return "logic"

    def nets(self, name, direction):
        pins = self.masters[self.netlist.cells[name]]
        return [net for pin, net in self.netlist.pins[name].items() if pins[pin] == direction]

    def fan_in(self, net):
        """Starts behind a net, back through hold buffers and logic: (kind, cell or port, pin)."""
        starts = set()
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.netlist.drivers.get(net)
            if driver is None:
                starts.add(("undriven", net, ""))
                continue
            name, pin = driver
            kind = self.kind(name)
            if kind == "port":
                starts.add(("port", pin, ""))
            elif kind in ("hold", "logic"):
                stack.extend(self.nets(name, "INPUT"))
            else:
                starts.add((kind, name, pin))
        return starts

    def fan_out(self, net):
        """Ends ahead of a net, through hold buffers and logic: (kind, cell or port, pin)."""
        ends = set()
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.netlist.loads.get(net, []):
                kind = self.kind(name)
                if kind == "port":
                    ends.add(("port", pin, ""))
                elif kind in ("hold", "logic"):
                    stack.extend(self.nets(name, "OUTPUT"))
                else:
                    ends.add((kind, name, pin))
        return ends


def unit(name):
    """Top-level instance of a cell: the name up to its first u_ scope, e.g. g_bank_pair[0].u_bank_pair."""
    parts = name.split(".")
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return parts[0] if len(parts) > 1 else "top"


def port_group(port):
    """Interface of a port by its prefix, e.g. fill, kern, axil, out or scan."""
    return port.split("[")[0].split("_")[0]


def is_data_port(port):
    base = port.split("[")[0]
    return not (base.startswith("scan_") or base.endswith("_rst_n") or base.endswith("_clk"))


# Classes

def hold_buffers(design):
    netlist = design.netlist
    buffers = sorted(name for name in netlist.cells if name.startswith(HOLD_PREFIX))
    wrong = []
    for name in buffers:
        master = netlist.cells[name]
        pins = {pin: direction for pin, direction in design.masters[master].items() if direction != "INOUT"}
        if not HOLD_CELL.match(master) or sorted(pins.items()) != [("A", "INPUT"), ("Y", "OUTPUT")] \
                or set(netlist.pins[name]) != {"A", "Y"}:
            wrong.append(f"{name} ({master})")
    if wrong:
        raise HoldError(f"{len(wrong)} cells named {HOLD_PREFIX}* are no connected buffer or delay cell: "
                        f"{', '.join(wrong[:5])}")
    return buffers


# A buffer's chain is followed back from its input and on from its output, through hold buffers and
# logic, to registers, clock gates, SRAMs and ports. Chains branch where a hold buffer drives several
# loads, so each buffer is judged by its own cones and counted once, under the first rule it meets.
# Data ports come first, because their input delays set the hold of all behind them and the release
# figures count the fill inputs' cells so. SRAM inputs come next, whose hold the SRAM clock advance
# sets whatever launches them.
def rules_met(starts, ends):
    """Every rule that a buffer's cones meet, with its class, in the order of precedence."""
    met = []

    # Data ports behind or ahead
    groups = sorted({port_group(port) for kind, port, _ in starts | ends if kind == "port" and is_data_port(port)})
    if groups:
        met.append(("data port", "port " + "+".join(groups)))

    # SRAM inputs ahead
    macros = sorted({name for kind, name, _ in ends if kind == "sram"})
    if macros:
        met.append(("SRAM input", "sram " + "+".join(macros)))

    # Registers behind and ahead
    launches = sorted({unit(name) for kind, name, _ in starts if kind in ("register", "sram")})
    captures = [(name, pin) for kind, name, pin in ends if kind == "register" and pin not in CLOCK_PINS]
    if launches and captures:
        data = any(pin not in SCAN_INPUT_PINS for _, pin in captures)
        mode = "data" if data else "scan"
        captured = "+".join(sorted({unit(name) for name, _ in captures}))
        met.append(("register", f"register {mode} {'+'.join(launches)} > {captured}"))

    # Test and reset ports
    tests = sorted({port_group(port) for kind, port, _ in starts | ends if kind == "port" and not is_data_port(port)})
    if tests:
        met.append(("test port", "port " + "+".join(tests)))
    return met


def classify(design):
    """Class of every hold buffer, the rules it also met, and the buffers that fit no class."""
    classes = {}
    also = Counter()
    cones = {}
    unclassified = []
    for name in hold_buffers(design):
        starts = design.fan_in(design.netlist.pins[name]["A"])
        ends = design.fan_out(design.netlist.pins[name]["Y"])
        cones[name] = (starts, ends)
        met = rules_met(starts, ends)
        if not met:
            reached = sorted({kind for kind, _, _ in starts}) + ["to"] + sorted({kind for kind, _, _ in ends})
            unclassified.append(f"{name} ({' '.join(reached) or 'nothing'})")
            continue
        classes[name] = met[0][1]
        for other in met[1:]:
            also[(met[0][0], other[0])] += 1
    if unclassified:
        raise HoldError(f"{len(unclassified)} hold buffers fit no class: {', '.join(unclassified[:5])}")
    return classes, also, cones


def input_delay_cells(design):
    """Port input buffers that hold repair sized to delay cells, by port group."""
    groups = Counter()
    for name, master in design.netlist.cells.items():
        if name.startswith(INPUT_PREFIX) and DELAY_CELL.match(master):
            ports = [port for kind, port, _ in design.fan_in(design.netlist.pins[name]["A"]) if kind == "port"]
            groups[port_group(ports[0]) if len(ports) == 1 else "unknown"] += 1
    return groups


def stage_count(path):
    """Hold buffers that the final stage counted in the database."""
    match = re.search(r"^hold_buffers (\d+)$", Path(path).read_text(), re.M)
    if not match:
        raise HoldError(f"{path} gives no hold_buffers count")
    return int(match.group(1))


# Clock paths

def clock_path(design, name):
    """Cells of the clock path from the clock port to a register or macro, root first."""
    netlist = design.netlist
    pins = netlist.pins[name]
    net = pins.get("CLK", pins.get("clk"))
    cells = []
    while net is not None:
        driver = netlist.drivers.get(net)
        if driver is None:
            raise HoldError(f"the clock of {name} stops at net {net}, which nothing drives")
        cell, _ = driver
        if cell == "port":
            break
        if cell in cells:
            raise HoldError(f"the clock of {name} runs in a loop through {cell}")
        cells.append(cell)
        inputs = netlist.pins[cell]
        net = inputs.get("CLK", inputs.get("A"))
        if net is None:
            raise HoldError(f"the clock of {name} passes {cell}, which has no A or CLK pin")
    return cells[::-1]


# The SRAM clocks are hung on tree nets through a tap buffer (sram_clock*) and delay buffers
# (sram_delay*), which the flow names so. A register on such a net is clocked by an SRAM tap.
def sram_tap_nets(design):
    netlist = design.netlist
    return {netlist.pins[name]["A"] for name in netlist.cells
            if name.startswith(("sram_clock", "sram_delay")) and "A" in netlist.pins[name]}


def delay_levels(cells):
    return sum(1 for cell in cells if cell.startswith("clock_delay"))


# Sessions of the layout tool

SESSIONS = ("func_FF", "func_SS", "shift_FF", "shift_SS")
CORNERS = ("FF", "SS")


def read_session(path):
    session = {"paths": {}, "clocks": {}, "means": {}, "branches": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if fields[0] == "path" and len(fields) == 6:
                if fields[2] == "-":
                    session["paths"][fields[1]] = None
                else:
                    session["paths"][fields[1]] = (plain(fields[2]), plain(fields[3]), float(fields[4]), float(fields[5]))
            elif fields[0] == "clock" and len(fields) == 4:
                session["clocks"][plain(fields[1]).rsplit("/", 1)[0]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "mean" and len(fields) == 4:
                session["means"][fields[1]] = float(fields[2])
            elif fields[0] == "branch" and len(fields) == 4:
                advance = None if fields[3] == "none" else float(fields[3])
                session["branches"][plain(fields[1]).rsplit("/", 1)[0]] = (fields[2], advance)
            else:
                raise ValueError
        except ValueError:
            raise HoldError(f"{path} line {number} cannot be read: {line!r}") from None
    if "core_clk" not in session["means"]:
        raise HoldError(f"{path} gives no core_clk register mean")
    if not session["branches"]:
        raise HoldError(f"{path} lists no port branch register")
    return session


def read_sessions(folder, buffers):
    sessions = {}
    for name in SESSIONS:
        session = read_session(Path(folder) / f"{name}.txt")
        missing = sorted(set(buffers) - set(session["paths"]))
        extra = sorted(set(session["paths"]) - set(buffers))
        if missing or extra:
            raise HoldError(f"{name}: {len(missing)} hold buffers of the netlist have no path line "
                            f"({', '.join(missing[:3])}) and {len(extra)} lines name none ({', '.join(extra[:3])})")
        sessions[name] = session
    return sessions


# Trace

def trace_buffer(design, name, cones, sessions, corner, taps):
    """The worst hold path through a register-to-register buffer at a corner, with its clocks."""
    # Take the functional path where there is one. Only the buffers behind scan_en, which func holds
    # at 0, lie on shift paths alone.
    mode = "func"
    path = sessions[f"func_{corner}"]["paths"][name]
    if path is None:
        mode = "shift"
        path = sessions[f"shift_{corner}"]["paths"][name]
    if path is None:
        raise HoldError(f"{name} lies on no timed hold path at {corner} in either mode")
    session = sessions[f"{mode}_{corner}"]
    start, end, slack, cells = path
    if "/" not in start or "/" not in end:
        raise HoldError(f"{name}: its worst path at {corner} runs from {start} to {end}, not between registers")
    launch, capture = start.rsplit("/", 1)[0], end.rsplit("/", 1)[0]
    starts, ends = cones
    if launch not in {cell for _, cell, _ in starts} or capture not in {cell for _, cell, _ in ends}:
        raise HoldError(f"{name}: its worst path at {corner} runs from {launch} to {capture}, "
                        "outside what the netlist puts behind and ahead of it")
    for register in (launch, capture):
        if register not in session["clocks"]:
            raise HoldError(f"{mode}_{corner} gives no clock arrival for {register}")
    mean = session["means"]["core_clk"]
    launch_offset = session["clocks"][launch][1] - mean
    capture_offset = session["clocks"][capture][1] - mean

    # Parts of the two clock paths after they part
    launch_path = clock_path(design, launch)
    capture_path = clock_path(design, capture)
    common = 0
    while common < min(len(launch_path), len(capture_path)) and launch_path[common] == capture_path[common]:
        common += 1
    launch_levels = delay_levels(launch_path[common:])
    capture_levels = delay_levels(capture_path[common:])

    # Offsets that put the launch early or the capture late, where the skew works against hold
    causes = []
    skew = capture_offset - launch_offset
    branch = session["branches"].get(launch)
    if skew > 0:
        if branch and launch_offset < 0:
            causes.append("port branch")
        if capture_levels > launch_levels:
            causes.append("delay levels")
        if design.kind(launch) == "sram" or design.netlist.pins[launch].get("CLK") in taps:
            causes.append("SRAM tap")
    return {
        "mode": mode, "launch": launch, "capture": capture, "end_pin": end.rsplit("/", 1)[1], "slack": slack,
        "cells": cells, "launch_offset": launch_offset, "capture_offset": capture_offset,
        "skew": skew, "levels": (launch_levels, capture_levels), "mean": mean,
        "cause": " + ".join(causes) or ("plain skew" if skew > 0 else "none"),
        "branch": branch[0] if "port branch" in causes else None,
    }


def trace(design, classes, cones, sessions):
    taps = sram_tap_nets(design)
    traced = {corner: {} for corner in CORNERS}
    for name, label in classes.items():
        if not label.startswith("register "):
            continue
        for corner in CORNERS:
            traced[corner][name] = trace_buffer(design, name, cones[name], sessions, corner, taps)
    return traced


# Report

def class_order(label):
    kind = label.split()[0]
    if kind == "port":
        order = ["fill", "kern", "axil", "out"]
        group = label.split()[1]
        return (0, order.index(group) if group in order else len(order), label)
    if kind == "sram":
        return (1, 0, label)
    return (2 if " data " in label else 3, 0, label)


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    return lines


def class_lines(netlist_path, classes, also, delay_cells, stage):
    counts = Counter(classes.values())
    lines = [f"Hold buffers of {netlist_path} by class",
             "A hold buffer is a cell named hold*. Each is counted under the first rule that its cones meet:",
             "data port, SRAM input, register to register (data, or scan inputs alone), test port.", ""]
    rows = [[label, counts[label]] for label in sorted(counts, key=class_order)]
    rows.append(["total", sum(counts.values())])
    lines += table(["class", "buffers"], rows)
    lines.append("")
    lines.append(f"Hold buffers in the netlist: {len(classes)}, counted by the final stage: {stage}")
    if also:
        lines.append("Buffers that also met a later rule: "
                     + ", ".join(f"{first} before {second} {count}" for (first, second), count in sorted(also.items())))
    if delay_cells:
        lines.append("Port input buffers on delay cells, not counted above: "
                     + ", ".join(f"{group} {count}" for group, count in sorted(delay_cells.items())))
    return lines


def trace_lines(classes, traced):
    lines = []
    for corner in CORNERS:
        records = traced[corner]
        if not records:
            continue
        mean = next(iter(records.values()))["mean"]
        lines += ["", f"Register to register at {corner} on the flow's extraction: late clock arrival of the launch and "
                  f"capture registers against the core_clk register mean of {mean:.1f} ps, skew = capture - launch, "
                  "and the hold slack, hold cell delay and slack less that delay (bare) of the worst path through "
                  "each buffer, in ps", ""]
        groups = defaultdict(list)
        for name, record in records.items():
            groups[classes[name]].append(record)
        rows = []
        for label in sorted(groups, key=lambda label: (class_order(label)[0], -len(groups[label]), label)):
            group = groups[label]
            _, mode, route = label.split(" ", 2)
            causes = Counter(record["cause"] for record in group)
            rows.append([
                route, mode, len(group), len({(record["launch"], record["capture"]) for record in group}),
                f"{sum(record['launch_offset'] for record in group) / len(group):+.1f}",
                f"{sum(record['capture_offset'] for record in group) / len(group):+.1f}",
                f"{sum(record['skew'] for record in group) / len(group):+.1f}",
                f"{max(record['skew'] for record in group):+.1f}",
                f"{min(record['slack'] for record in group):.1f}",
                f"{sum(record['cells'] for record in group) / len(group):.1f}",
                f"{min(record['slack'] - record['cells'] for record in group):+.1f}",
                ", ".join(f"{cause} {count}" for cause, count in causes.most_common()),
            ])
        lines += table(["launch > capture", "ends", "buffers", "pairs", "launch", "capture", "skew", "max skew",
                        "min slack", "cells", "bare", "offset"], rows)
        causes = Counter(record["cause"] for record in records.values())
        branches = Counter(record["branch"] for record in records.values() if record["branch"])
        lines.append("")
        lines.append(f"Offsets at {corner}: " + ", ".join(f"{cause} {count}" for cause, count in causes.most_common()))
        bare = [record["slack"] - record["cells"] for record in records.values()]
        lines.append(f"Worst path less its hold cell delay at {corner}: below 0 ps {sum(value < 0 for value in bare)}, "
                     f"0 to 10 ps {sum(0 <= value < 10 for value in bare)}, 10 ps and more {sum(value >= 10 for value in bare)}")
        lines.append(f"Port branches at launch at {corner}: "
                     + (", ".join(f"{branch} {count}" for branch, count in sorted(branches.items())) or "none"))
    if traced[CORNERS[0]]:
        captures = Counter(label.split(" > ")[1] for label in classes.values() if label.startswith("register "))
        lines += ["", "Register-to-register buffers by capture unit: "
                  + ", ".join(f"{name} {count}" for name, count in captures.most_common())]
    return lines


def run(netlist_path, lef, stage_path, paths_folder=None, out=None):
    say(f"reading {netlist_path}")
    masters, blocks = read_pins(lef)
    design = Design(read_netlist(netlist_path, masters), masters, blocks)
    stage = stage_count(stage_path)
    classes, also, cones = classify(design)
    total = sum(Counter(classes.values()).values())
    say(f"{len(classes)} hold buffers in {len(set(classes.values()))} classes")
    if total != len(classes) or total != stage:
        raise HoldError(f"the classes hold {total} buffers, the netlist {len(classes)} and the final stage counted {stage}")
    lines = class_lines(netlist_path, classes, also, input_delay_cells(design), stage)
    if paths_folder:
        say(f"tracing the register-to-register buffers on the sessions in {paths_folder}")
        sessions = read_sessions(paths_folder, classes)
        lines += trace_lines(classes, trace(design, classes, cones, sessions))
    text = "\n".join(lines) + "\n"
    if out:
        Path(out).parent.mkdir(parents=True, exist_ok=True)
        Path(out).write_text(text)
        say(f"report in {out}")
    return text


# Self-test

TEST_LEF = """
MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
  PIN VDD
    DIRECTION INOUT ;
  END VDD
END BUFx2_ASAP7_75t_R
MACRO HB1xp67_ASAP7_75t_R
  CLASS CORE ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END HB1xp67_ASAP7_75t_R
MACRO NAND2xp5_ASAP7_75t_R
  CLASS CORE ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END NAND2xp5_ASAP7_75t_R
MACRO TIELOx1_ASAP7_75t_R
  CLASS CORE ;
  PIN L
    DIRECTION OUTPUT ;
  END L
END TIELOx1_ASAP7_75t_R
MACRO DFFHQNx1_ASAP7_75t_R
  CLASS CORE ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END DFFHQNx1_ASAP7_75t_R
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_ASAP7_75t_R
MACRO test_ram
  CLASS BLOCK ;
  PIN clk
    DIRECTION INPUT ;
  END clk
  PIN wd_in[0]
    DIRECTION INPUT ;
  END wd_in[0]
  PIN wd_in[1]
    DIRECTION INPUT ;
  END wd_in[1]
  PIN rd_out[0]
    DIRECTION OUTPUT ;
  END rd_out[0]
  PIN rd_out[1]
    DIRECTION OUTPUT ;
  END rd_out[1]
END test_ram
"""

# One buffer of each kind: a fill input, fill entry to tile loader, tile loader to the SRAM, a
# kernel input into the SRAM (a port before an SRAM), a scan input and scan_en
TEST_NETLIST = r"""module top (clk, fill_tdata, kern_tdata, scan_en, out_tdata);
 input clk;
 input [1:0] fill_tdata;
 input kern_tdata;
 input scan_en;
 output out_tdata;
 wire clknet;
 BUFx2_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clknet));
 BUFx2_ASAP7_75t_R clock_delay1 (.A(clknet), .Y(late));
 BUFx2_ASAP7_75t_R input1 (.A(fill_tdata[0]), .Y(fill));
 HB1xp67_ASAP7_75t_R hold1 (.A(fill), .Y(fill_held));
 DFFHQNx1_ASAP7_75t_R \u_fill_port.entry[0]$_DFF_P_  (.CLK(clknet), .D(fill_held), .QN(entry));
 HB1xp67_ASAP7_75t_R hold2 (.A(entry), .Y(entry_held));
 DFFHQNx1_ASAP7_75t_R \u_tile_loader.word$_DFF_P_  (.CLK(late), .D(entry_held), .QN(word));
 BUFx2_ASAP7_75t_R hold3 (.A(word), .Y(word_held));
 BUFx2_ASAP7_75t_R input2 (.A(kern_tdata), .Y(kern));
 BUFx2_ASAP7_75t_R hold4 (.A(kern), .Y(kern_held));
 test_ram \u_kernel_queue.u_macro  (.clk(clknet), .wd_in({word_held, kern_held}), .rd_out({spare, read}));
 BUFx2_ASAP7_75t_R hold5 (.A(word), .Y(word_scan));
 BUFx2_ASAP7_75t_R hold6 (.A(scan_en), .Y(enable));
 SDFHx1_ASAP7_75t_R \u_tile_loader.scan$_DFF_P_  (.CLK(clknet), .D(read), .SI(word_scan), .SE(enable), .QN(out_tdata));
endmodule
"""

TEST_CLASSES = {
    "hold1": "port fill", "hold2": "register data u_fill_port > u_tile_loader", "hold3": "sram u_kernel_queue.u_macro",
    "hold4": "port kern", "hold5": "register scan u_tile_loader > u_tile_loader", "hold6": "port scan",
}

TEST_SESSION = """# layout test corner fast constraints test parasitics flow
path hold1 fill_tdata[0] u_fill_port.entry[0]$_DFF_P_/D 12.00 10.00
path hold2 u_fill_port.entry[0]$_DFF_P_/QN u_tile_loader.word$_DFF_P_/D 13.00 11.00
path hold3 u_tile_loader.word$_DFF_P_/QN u_kernel_queue.u_macro/wd_in[1] 14.00 9.00
path hold4 kern_tdata u_kernel_queue.u_macro/wd_in[0] 15.00 8.00
path hold5 u_tile_loader.word$_DFF_P_/QN u_tile_loader.scan$_DFF_P_/SI 16.00 7.00
path hold6 scan_en u_tile_loader.scan$_DFF_P_/SE 17.00 6.00
clock u_fill_port.entry[0]$_DFF_P_/CLK 95.00 97.00
clock u_tile_loader.word$_DFF_P_/CLK 103.00 105.00
clock u_tile_loader.scan$_DFF_P_/CLK 99.00 100.00
mean core_clk 100.00 3
mean cfg_clk 100.00 1
branch u_fill_port.entry[0]$_DFF_P_/CLK fill_gates_0 0.0
"""


def selftest():
    with tempfile.TemporaryDirectory(prefix="hold_classes_") as folder:
        return selftest_in(Path(folder))


def selftest_in(folder):
    lef = folder / "test.lef"
    lef.write_text(TEST_LEF)
    stage = folder / "final_timing.txt"
    stage.write_text("hold_buffers 6\n")
    sessions = folder / "sessions"
    sessions.mkdir()
    for name in SESSIONS:
        (sessions / f"{name}.txt").write_text(TEST_SESSION)
    failures = 0

    def write(name, text):
        path = folder / name
        path.write_text(text)
        return path

    # Good inputs must give the expected classes and offsets
    say("self-test on a good netlist with six hold buffers, one of each class")
    netlist = write("good.v", TEST_NETLIST)
    try:
        masters, blocks = read_pins([lef])
        design = Design(read_netlist(netlist, masters), masters, blocks)
        classes, also, cones = classify(design)
        traced = trace(design, classes, cones, read_sessions(sessions, classes))
        causes = {name: record["cause"] for name, record in traced["FF"].items()}
        if classes != TEST_CLASSES:
            say(f"wrong classes: {classes}")
            failures += 1
        elif also != Counter({("data port", "SRAM input"): 1}):
            say(f"wrong rules met besides the class: {dict(also)}")
            failures += 1
        elif causes != {"hold2": "port branch + delay levels", "hold5": "none"}:
            say(f"wrong offsets: {causes}")
            failures += 1
        else:
            run(netlist, [lef], stage, sessions, folder / "report.txt")
            say("good inputs classified and traced as expected")
    except (HoldError, OSError) as error:
        say(f"the good inputs failed: {error}")
        failures += 1

    # Each bad input must fail
    tie = "TIELOx1_ASAP7_75t_R tie (.L(low));\n BUFx2_ASAP7_75t_R hold7 (.A(low), .Y(low_held));\n " \
        "DFFHQNx1_ASAP7_75t_R \\u_blender.idle$_DFF_P_  (.CLK(clknet), .D(low_held), .QN(idle));\nendmodule"
    bad_cases = {
        "a hold buffer that fits no class": ("fit no class", write("tie.v", TEST_NETLIST.replace("endmodule", tie)), stage,
                                             sessions),
        "a hold-named cell that is no buffer": ("no connected buffer", write("nand.v", TEST_NETLIST.replace(
            "HB1xp67_ASAP7_75t_R hold1 (.A(fill), .Y(fill_held));",
            "NAND2xp5_ASAP7_75t_R hold1 (.A(fill), .B(fill), .Y(fill_held));")), stage, sessions),
        "a netlist that cannot be read": ("cannot read", write("broken.v", TEST_NETLIST.replace(
            ".Y(fill_held));", ".Y(fill_held) ?")), stage, sessions),
        "a count that does not add up": ("the final stage counted 5", netlist, write("short.txt", "hold_buffers 5\n"),
                                         sessions),
        "a stage summary without the count": ("no hold_buffers count", netlist,
                                              write("empty.txt", "setup slow worst_ps 1.0\n"), sessions),
        "a missing netlist": ("missing.v", folder / "missing.v", stage, sessions),
        "a missing stage summary": ("missing.txt", netlist, folder / "missing.txt", sessions),
        "a missing session": ("func_FF.txt", netlist, stage, folder / "missing"),
    }
    lost = folder / "lost"
    lost.mkdir()
    for name in SESSIONS:
        (lost / f"{name}.txt").write_text(TEST_SESSION.replace("path hold6 scan_en", "# path hold6 scan_en"))
    bad_cases["a session without a buffer"] = ("have no path line", netlist, stage, lost)
    stray = folder / "stray"
    stray.mkdir()
    for name in SESSIONS:
        (stray / f"{name}.txt").write_text(TEST_SESSION.replace("path hold2 u_fill_port.entry[0]", "path hold2 u_blender.idle"))
    bad_cases["a path from outside the buffer's cone"] = ("outside what the netlist puts", netlist, stage, stray)
    for label, (expected, netlist_path, stage_path, sessions_path) in bad_cases.items():
        say(f"self-test on {label}")
        try:
            run(netlist_path, [lef], stage_path, sessions_path)
            say(f"{label} was not caught")
            failures += 1
        except (HoldError, OSError) as error:
            if expected in str(error):
                say(f"caught as expected: {error}")
            else:
                say(f"failed for another reason: {error}")
                failures += 1
    say(f"{len(bad_cases) + 1 - failures} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Count the hold buffers of a netlist by class")
    parser.add_argument("--netlist", help="final netlist")
    parser.add_argument("--lef", nargs="+", help="cell and macro LEF files")
    parser.add_argument("--stage", help="the final stage's timing summary with its hold_buffers count")
    parser.add_argument("--paths", help="folder of the layout tool's sessions (func_FF.txt and so on)")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--selftest", action="store_true", help="show that bad inputs fail")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not (args.netlist and args.lef and args.stage):
        parser.error("give --netlist, --lef and --stage, or --selftest")
    try:
        print(run(args.netlist, args.lef, args.stage, args.paths, args.out), end="")
    except (HoldError, OSError) as error:
        say(f"FAIL, {error}")
        return 1
    say("PASS, every hold buffer is in exactly one class")
    return 0


if __name__ == "__main__":
    sys.exit(main())
