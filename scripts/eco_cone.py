#!/usr/bin/env python3
# Changed cone of a functional ECO

import argparse
import glob
import gzip
import json
import os
import re
import shlex
import subprocess
import sys
import tempfile

METHOD = (
    "Both netlists are cut at the registers, clock gates, macros and ports, whose names synthesis "
    "keeps. Every net gets a structural signature: a leaf's name, or the truth table of the gate "
    "that drives it with the signatures of its inputs, inputs that the cell's function treats alike "
    "in sorted order, buffers and inverter pairs passed through. The equivalence checker compares "
    "the two netlists register by register, and the compare points that it finds different are the "
    "changed inputs. Every other input whose driving signature differs is restructured logic of the "
    "same function, so the start logic stays. The cone of each changed input is the new netlist's "
    "gates back to the nets whose signature the start netlist also has, on a driver that the layout "
    "still holds. The start gates that nothing live reads once the changed inputs are reconnected are "
    "dead. The start netlist with the cone applied is written as Verilog, and the equivalence checker "
    "proves it equal to the new netlist at every register input, macro input and output port."
)


class ConeError(Exception):
    pass


def say(text):
    print(f"eco_cone: {text}", flush=True)


# Liberty functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise ConeError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ConeError(f"cannot read function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ConeError(f"cannot read function {text!r}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.box = False
        self.group = None

    def finish(self):
        self.inputs.sort()
        if self.box or not self.outputs or any(tree is None for tree in self.outputs.values()):
            self.box = True
            return
        count = len(self.inputs)
        size = 1 << count
        mask = (1 << size) - 1
        values = {}
        for index, pin in enumerate(self.inputs):
            values[pin] = sum(1 << row for row in range(size) if row >> index & 1)
        self.tables = {pin: evaluate(tree, values, mask) for pin, tree in self.outputs.items()}
        self.groups = {pin: self.symmetric_groups(self.tables[pin], count) for pin in self.outputs}
        self.kinds = {}
        for pin, table in self.tables.items():
            if count == 1 and table == 0b10:
                self.kinds[pin] = "buffer"
            elif count == 1 and table == 0b01:
                self.kinds[pin] = "inverter"
            elif count == 0:
                self.kinds[pin] = "tie"
            else:
                self.kinds[pin] = "gate"

    @staticmethod
    def symmetric_groups(table, count):
        def swapped(first, second):
            result = 0
            for row in range(1 << count):
                a, b = row >> first & 1, row >> second & 1
                other = row & ~(1 << first) & ~(1 << second) | b << first | a << second
                if table >> other & 1:
                    result |= 1 << row
            return result

        group_of = list(range(count))
        for first in range(count):
            for second in range(first + 1, count):
                if group_of[second] == second and swapped(first, second) == table:
                    group_of[second] = group_of[first]
        return group_of


def default_liberty():
    root = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            files += glob.glob(f"{root}/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib.gz")
        files += glob.glob(f"{root}/asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
    files += [f"{root}/fakeram7_256x256.lib", f"{root}/fakeram7_64x256.lib"]
    return files


LIBERTY_CACHE = {}


def read_liberty(paths, wanted):
    known = {name: LIBERTY_CACHE[name] for name in wanted if name in LIBERTY_CACHE}
    if len(known) == len(set(wanted)):
        return known
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        for line in text.splitlines():
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", stripped)
            if match and depth == 1:
                name = match.group(1)
                cell = Cell(name) if name in wanted and name not in cells else None
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"(pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)", stripped)
                if match and pin is None:
                    pin = {"name": match.group(2), "direction": None, "function": None, "clock": False,
                           "bus": match.group(1) == "bus"}
                    pin_depth = depth
                elif stripped.startswith("clock_gating_integrated_cell"):
                    cell.box = True
                    cell.group = "clock_gate"
                elif re.match(r"(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(", stripped):
                    cell.box = True
                    cell.group = cell.group or stripped.split("(")[0].strip()
                elif pin is not None and depth == pin_depth + 1:
                    match = re.match(r"(direction|function|clock)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                    if match:
                        key, value = match.group(1), match.group(2).strip()
                        pin[key] = value if key != "clock" else value == "true"
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                if pin["bus"]:
                    cell.box = True
                if pin["direction"] == "input":
                    cell.inputs.append(pin["name"])
                    if pin["clock"]:
                        cell.clocks.add(pin["name"])
                elif pin["direction"] == "output":
                    cell.outputs[pin["name"]] = parse_function(pin["function"]) if pin["function"] else None
                pin = None
            if cell is not None and depth <= cell_depth:
                cell.finish()
                cells[cell.name] = cell
                cell = None
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise ConeError(f"no Liberty view of {len(missing)} masters: {' '.join(missing[:10])}")
    LIBERTY_CACHE.update(cells)
    return cells


# Netlists

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|([(){}\[\]:;,.=])")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match:
            raise ConeError(f"unreadable netlist text near {text[position:position + 40]!r}")
        if match.group(1) is not None:
            tokens.append(("id", match.group(1)))
        elif match.group(2) is not None:
            tokens.append(("id", match.group(2)))
        elif match.group(3) is not None:
            tokens.append(("const", match.group(3)))
        elif match.group(4) is not None:
            tokens.append(("number", match.group(4)))
        else:
            tokens.append(("symbol", match.group(5)))
        position = match.end()
    return tokens


class Netlist:
    def __init__(self, path):
        self.path = path
        self.top = None
        self.ports = {}
        self.widths = {}
        self.declarations = []
        self.instances = {}
        if not os.path.isfile(path):
            raise ConeError(f"no netlist {path}")
        with open(path) as handle:
            self.parse(tokenize(handle.read()))
        if not self.instances:
            raise ConeError(f"{path} holds no cells")

    def parse(self, tokens):
        position = 0

        def expect(value):
            nonlocal position
            if tokens[position][1] != value:
                raise ConeError(f"{self.path}: expected {value!r}, read {tokens[position][1]!r}")
            position += 1

        def bits(kind_value):
            name = kind_value
            if name in self.widths:
                low, high = self.widths[name]
                return [f"{name}[{index}]" for index in range(high, low - 1, -1)]
            return [name]

        def expression():
            nonlocal position
            kind, value = tokens[position]
            if value == "{":
                position += 1
                result = []
                while tokens[position][1] != "}":
                    result += expression()
                    if tokens[position][1] == ",":
                        position += 1
                position += 1
                return result
            if kind == "const":
                width, digits = value.split("'")
                number = int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[digits[0].lower()])
                return [f"const:{number >> index & 1}" for index in range(int(width) - 1, -1, -1)]
            if kind != "id":
                raise ConeError(f"{self.path}: unreadable connection at {value!r}")
            position += 1
            if position < len(tokens) and tokens[position][1] == "[":
                index = tokens[position + 1][1]
                if tokens[position + 2][1] != "]":
                    raise ConeError(f"{self.path}: part selects are not read ({value})")
                position += 3
                return [f"{value}[{index}]"]
            return bits(value)

        while position < len(tokens):
            kind, value = tokens[position]
            if value == "module":
                self.top = tokens[position + 1][1]
                while tokens[position][1] != ";":
                    position += 1
                position += 1
            elif value == "endmodule":
                position += 1
            elif value in ("input", "output", "wire", "inout"):
                position += 1
                span = None
                if tokens[position][1] == "[":
                    span = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
                    position += 5
                names = []
                while tokens[position][1] != ";":
                    if tokens[position][1] != ",":
                        names.append(tokens[position][1])
                    position += 1
                position += 1
                for name in names:
                    self.declarations.append((value, name, span))
                    if span:
                        self.widths[name] = (min(span), max(span))
                    if value in ("input", "output", "inout"):
                        for bit in bits(name):
                            self.ports[bit] = value
            elif value == "assign":
                raise ConeError(f"{self.path}: assign statements are not read")
            elif kind == "id":
                master = value
                name = tokens[position + 1][1]
                position += 2
                expect("(")
                pins = {}
                while tokens[position][1] != ")":
                    expect(".")
                    pin = tokens[position][1]
                    position += 1
                    expect("(")
                    connected = expression() if tokens[position][1] != ")" else []
                    expect(")")
                    if len(connected) == 1:
                        pins[pin] = connected[0]
                    else:
                        for offset, net in enumerate(connected):
                            pins[f"{pin}[{len(connected) - 1 - offset}]"] = net
                    if tokens[position][1] == ",":
                        position += 1
                expect(")")
                expect(";")
                if name in self.instances:
                    raise ConeError(f"{self.path}: instance {name} appears twice")
                self.instances[name] = (master, pins)
            else:
                raise ConeError(f"{self.path}: unexpected {value!r}")

    def bind(self, cells):
        """Find each net's driver, the leaves and the sinks."""
        self.cells = cells
        self.driver = {}
        self.sinks = {}
        self.gates = {}
        for bit, direction in self.ports.items():
            if direction == "input":
                self.driver[bit] = ("port", bit)
            elif direction == "output":
                self.sinks[f"port:{bit}"] = bit
        for name, (master, pins) in self.instances.items():
            cell = cells[master]
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in cell.outputs:
                    if net.startswith("const:"):
                        raise ConeError(f"{self.path}: output {name}/{pin} drives a constant")
                    if net in self.driver:
                        raise ConeError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = ("box", name, pin) if cell.box else ("gate", name, pin)
                elif cell.box:
                    self.sinks[f"{name}/{pin}"] = net
            if not cell.box:
                missing = [pin for pin in cell.inputs if pin not in pins]
                if missing:
                    raise ConeError(f"{self.path}: {name} leaves inputs {missing} open")
                self.gates[name] = (master, pins)

    def boxes(self):
        return {name: master for name, (master, _) in self.instances.items() if self.cells[master].box}


# Structural signatures

class Signatures:
    def __init__(self):
        self.keys = {}
        self.by_id = []

    def intern(self, key):
        found = self.keys.get(key)
        if found is None:
            found = len(self.by_id)
            self.keys[key] = found
            self.by_id.append(key)
        return found

    def compute(self, netlist):
        """Return the signature of every driven net of a netlist."""
        result = {}
        undriven = set()

        def leaf_of(net):
            if net.startswith("const:"):
                return self.intern(("const", net[6:]))
            driver = netlist.driver.get(net)
            if driver is None:
                undriven.add(net)
                return self.intern(("undriven", net))
            if driver[0] == "port":
                return self.intern(("port", driver[1]))
            if driver[0] == "box":
                return self.intern(("box", driver[1], driver[2]))
            return None

        for start in list(netlist.driver) + list(netlist.sinks.values()):
            if start in result:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in result:
                    stack.pop()
                    continue
                leaf = leaf_of(net)
                if leaf is not None:
                    result[net] = leaf
                    stack.pop()
                    continue
                _, name, pin = netlist.driver[net]
                master, pins = netlist.gates[name]
                cell = netlist.cells[master]
                pending = [pins[input_pin] for input_pin in cell.inputs if pins[input_pin] not in result]
                if pending:
                    if len(stack) > len(netlist.driver) + 2:
                        raise ConeError(f"{netlist.path}: combinational loop through {name}")
                    stack.extend(pending)
                    continue
                stack.pop()
                result[net] = self.gate_signature(cell, pin, [result[pins[p]] for p in cell.inputs])
        return result, undriven

    def gate_signature(self, cell, pin, inputs):
        kind = cell.kinds[pin]
        if kind == "buffer":
            return inputs[0]
        if kind == "inverter":
            inner = self.by_id[inputs[0]]
            if inner[0] == "inverter":
                return inner[1]
            return self.intern(("inverter", inputs[0]))
        groups = cell.groups[pin]
        ordered = list(inputs)
        for group in set(groups):
            members = [index for index, owner in enumerate(groups) if owner == group]
            values = sorted(inputs[index] for index in members)
            for index, value in zip(members, values):
                ordered[index] = value
        return self.intern(("gate", len(inputs), cell.tables[pin], tuple(ordered)))


# Fan-in

def cone_gates(netlist, nets):
    """Gates in the fan-in of some nets, in an order that drives before it reads."""
    order = []
    seen = set()
    for start in nets:
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            driver = netlist.driver.get(net)
            if driver is None or driver[0] != "gate":
                continue
            name = driver[1]
            if expanded:
                if name not in seen:
                    seen.add(name)
                    order.append(name)
                continue
            if name in seen:
                continue
            stack.append((net, True))
            master, pins = netlist.gates[name]
            for pin in netlist.cells[master].inputs:
                source = netlist.driver.get(pins[pin])
                if source is not None and source[0] == "gate" and source[1] not in seen:
                    stack.append((pins[pin], False))
    return order


# Equivalence checker

def equivalence_template(option):
    template = option or os.environ.get("ECO_EQUIV", "")
    if not template.strip():
        raise ConeError("no equivalence command: set ECO_EQUIV (tools/tools.mk) or pass --equiv-command")
    for field in ("golden", "candidate", "work"):
        if "{" + field + "}" not in template:
            raise ConeError(f"the equivalence command must hold {{{field}}}")
    return template


def compare_netlists(template, golden, candidate, work, label):
    """Compare two netlists register by register. Returns the exit code and the report of an
    answer, and stops where the checker gives none."""
    folder = os.path.join(os.path.abspath(work), label)
    log = os.path.join(work, f"{label}.log")
    report_path = os.path.join(folder, "report.json")
    if os.path.exists(report_path):
        os.remove(report_path)
    command = template.format(golden=shlex.quote(os.path.abspath(golden)),
                              candidate=shlex.quote(os.path.abspath(candidate)), work=shlex.quote(folder))
    say(f"equivalence check {label}: {golden} against {candidate}")
    result = subprocess.run(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(log, "w") as handle:
        handle.write(f"{command}\n{result.stdout}")
    if result.returncode not in (0, 1):
        raise ConeError(f"the equivalence checker gave no answer ({label}, exit {result.returncode}), see {log}")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ConeError(f"no report of the equivalence check {label} ({error}), see {log}")
    if report.get("exit_code") != result.returncode:
        raise ConeError(f"the equivalence check {label} exited {result.returncode}, and its report says "
                        f"{report.get('exit_code')}, see {log}")
    return result.returncode, report


def compare_points(netlist):
    """The checker's names of the register inputs, clock gate inputs, macro inputs and output
    ports, each with the sinks that it stands for."""
    points = {}
    for sink in sorted(netlist.sinks):
        if sink.startswith("port:"):
            points.setdefault(sink[5:], set()).add(sink)
            continue
        instance, pin = sink.rsplit("/", 1)
        master = netlist.instances[instance][0]
        cell = netlist.cells[master]
        if cell.group == "ff":
            data = [name for name in cell.inputs if name not in cell.clocks]
            if pin in cell.clocks:
                names = [f"{instance}:clock"]
            elif data == [pin]:
                names = [f"{instance}:data"]
            else:
                raise ConeError(f"no compare point is known for pin {pin} of the register {master}")
        elif cell.group == "clock_gate":
            # The checker reports a clock gate as a whole, whichever input differs
            names = [f"{instance}:{role}" for role in ("input", "data", "clock")]
        elif cell.group in ("memory", None):
            names = [f"{instance}.{pin}"]
        else:
            raise ConeError(f"no compare point is known for the {cell.group} cell {master}")
        for name in names:
            points.setdefault(name, set()).add(sink)
    return points


def differing_points(status, report, points, sinks_count, label):
    """The compare points that the report finds different, each with its sinks."""
    comparison = report.get("comparison") or {}
    compared = comparison.get("compare_points_compared")
    if compared != sinks_count:
        raise ConeError(f"the check {label} compared {compared} points, and the netlist has {sinks_count} inputs")
    if status == 0:
        if comparison.get("differences_found") != 0:
            raise ConeError(f"the check {label} passed with {comparison.get('differences_found')} differences")
        return {}
    diagnosis = report.get("diagnosis")
    if not isinstance(diagnosis, dict) or not isinstance(diagnosis.get("failing"), list):
        raise ConeError(f"the report of {label} lists no differing points")
    failing = diagnosis["failing"]
    if diagnosis.get("undecided") != 0:
        raise ConeError(f"the check {label} left {diagnosis.get('undecided')} compare points undecided")
    if not failing or diagnosis.get("failing_found") != len(failing):
        raise ConeError(f"the report of {label} lists {len(failing)} of {diagnosis.get('failing_found')} "
                        "differing points")
    if diagnosis.get("unmatched"):
        raise ConeError(f"the check {label} found no partner for {diagnosis['unmatched'][:3]}")
    found = {}
    for entry in failing:
        golden, candidate = entry.get("golden"), entry.get("candidate")
        if golden != candidate:
            raise ConeError(f"the check {label} pairs {golden} with {candidate}")
        if golden not in points:
            raise ConeError(f"the check {label} names a compare point that the netlist lacks: {golden}")
        found[golden] = points[golden]
    return found


# Cone

def new_net_name(prefix, name):
    """Name of an added gate or net: the new netlist's name, prefixed, in plain characters."""
    return prefix + re.sub(r"[^A-Za-z0-9_]", "_", name)


def driver_rank(netlist, net):
    driver = netlist.driver[net]
    if driver[0] in ("port", "box"):
        return (0, net)
    kind = netlist.cells[netlist.gates[driver[1]][0]].kinds[driver[2]]
    return (1 if kind in ("gate", "inverter") else 2, driver[1])


def boundary_name(netlist, net):
    driver = netlist.driver[net]
    if driver[0] == "port":
        return {"port": driver[1]}
    return {"instance": driver[1], "pin": driver[2], "net": net}


def layout_names(path):
    """Names of the cells of the layout's netlist, which repairs may have thinned out."""
    if not os.path.isfile(path):
        raise ConeError(f"no layout netlist {path}")
    with open(path) as handle:
        text = handle.read()
    names = {match.group(1) for match in re.finditer(r"^\s*[A-Za-z_]\w*\s+\\?(\S+)\s*\(", text, re.M)}
    if not names:
        raise ConeError(f"{path} holds no cells")
    return names


def find_cone(start, changed, template, work, prefix, in_layout=None):
    # Compare names
    start_boxes = start.boxes()
    changed_boxes = changed.boxes()
    only_start = sorted(set(start_boxes) - set(changed_boxes))
    only_changed = sorted(set(changed_boxes) - set(start_boxes))
    if only_start or only_changed:
        raise ConeError(f"register, clock gate or macro names differ: {len(only_start)} only in the start "
                        f"netlist (first {only_start[:3]}), {len(only_changed)} only in the new one "
                        f"(first {only_changed[:3]})")
    if start.ports != changed.ports:
        raise ConeError("the netlists have different ports")
    if set(start.sinks) != set(changed.sinks):
        raise ConeError("the registers, clock gates or macros have different input pins")

    # Signatures
    signatures = Signatures()
    start_signature, start_undriven = signatures.compute(start)
    changed_signature, changed_undriven = signatures.compute(changed)
    differing = sorted(sink for sink in start.sinks
                       if start_signature[start.sinks[sink]] != changed_signature[changed.sinks[sink]])
    say(f"{len(start.sinks)} register inputs, macro inputs and output ports, {len(differing)} with another structure")

    # Changed inputs, from the equivalence checker. A compare point stands for the sinks of its
    # register, clock gate, macro pin or port, and of those the changed ones have another structure.
    status, result = compare_netlists(template, start.path, changed.path, work, "changed")
    found = differing_points(status, result, compare_points(start), len(start.sinks), "changed")
    functional = set()
    for point, sinks in sorted(found.items()):
        moved = sinks & set(differing)
        if not moved:
            raise ConeError(f"the equivalence checker finds {point} different, and the logic in front of it "
                            "has the start structure")
        functional |= moved
    functional = sorted(functional)
    restructured = [sink for sink in differing if sink not in functional]
    say(f"{len(found)} compare points differ: {len(functional)} inputs with another function, "
        f"{len(restructured)} restructured with the same function")
    for sink in functional:
        if sink.startswith("port:"):
            continue
        name, pin = sink.rsplit("/", 1)
        if pin in start.cells[start.instances[name][0]].clocks:
            raise ConeError(f"a clock input changes ({sink}), which this ECO does not handle")

    # Start nets by signature, the best driver first
    start_nets = {}
    for net, signature in start_signature.items():
        if net in start.driver:
            start_nets.setdefault(signature, []).append(net)
    for nets in start_nets.values():
        nets.sort(key=lambda net: driver_rank(start, net))

    def reusable(signature):
        for net in start_nets.get(signature, []):
            driver = start.driver[net]
            if driver[0] == "gate" and start.cells[start.gates[driver[1]][0]].kinds[driver[2]] == "tie":
                continue
            if driver[0] == "gate" and in_layout is not None and driver[1] not in in_layout:
                continue
            return net
        return None

    # Walk the new netlist back from each changed input
    added = {}
    boundary = {}
    sources = {}

    def source_of(net):
        if net.startswith("const:"):
            return {"const": int(net[6:])}
        found = reusable(changed_signature[net])
        if found is not None:
            boundary[found] = boundary_name(start, found)
            return {"boundary": found}
        driver = changed.driver[net]
        if driver[0] != "gate":
            raise ConeError(f"net {net} of the new netlist has no counterpart and no gate")
        return {"net": new_net_name(prefix, net)}

    queue = []
    for sink in functional:
        sources[sink] = source_of(changed.sinks[sink])
        if "net" in sources[sink]:
            queue.append(changed.sinks[sink])
    while queue:
        net = queue.pop()
        name = changed.driver[net][1]
        if name in added:
            continue
        master, pins = changed.gates[name]
        cell = changed.cells[master]
        entry = {"name": new_net_name(prefix, name), "master": master, "inputs": {}, "outputs": {}}
        for pin in cell.inputs:
            entry["inputs"][pin] = source_of(pins[pin])
            if "net" in entry["inputs"][pin]:
                queue.append(pins[pin])
        added[name] = (entry, pins)

    # Name the outputs that the cone reads
    read = {source["net"] for entry, _ in added.values() for source in entry["inputs"].values() if "net" in source}
    read |= {source["net"] for source in sources.values() if "net" in source}
    for name, (entry, pins) in added.items():
        for pin in changed.cells[entry["master"]].outputs:
            if pin in pins and new_net_name(prefix, pins[pin]) in read:
                entry["outputs"][pin] = new_net_name(prefix, pins[pin])

    # Dead start gates
    def live_gates(nets):
        return set(cone_gates(start, nets))

    before = live_gates(list(start.sinks.values()))
    kept_sinks = [start.sinks[sink] for sink in start.sinks if sink not in sources]
    after = live_gates(kept_sinks + list(boundary))
    dead = sorted(before - after)

    # Start nets that gain or lose a pin: the boundary nets, the nets that the changed inputs leave,
    # and the inputs of the dead gates, without the nets that the dead gates drive
    repinned = set(boundary) | {start.sinks[sink] for sink in functional}
    removed = set()
    for name in dead:
        master, pins = start.gates[name]
        cell = start.cells[master]
        repinned |= {pins[pin] for pin in cell.inputs if pin in pins}
        removed |= {pins[pin] for pin in cell.outputs if pin in pins}
    repinned = {net for net in repinned - removed if not net.startswith("const:")}

    cone = {
        "method": METHOD,
        "start": start.path,
        "changed": changed.path,
        "counts": {
            "inputs_compared": len(start.sinks),
            "points_differing": len(found),
            "structure_differs": len(differing),
            "function_differs": len(functional),
            "restructured_same_function": len(restructured),
            "gates_added": len(added),
            "boundary_nets": len(boundary),
            "gates_dead": len(dead),
            "nets_repinned": len(repinned),
            "undriven_nets": len(start_undriven | changed_undriven),
        },
        "changed_inputs": [{"sink": sink, "source": sources[sink]} for sink in functional],
        "restructured_inputs": restructured,
        "boundary": boundary,
        "add": [added[name][0] for name in sorted(added)],
        "dead": [{"name": name, "master": start.gates[name][0]} for name in dead],
    }
    check_closed(cone, start)
    return cone


def check_closed(cone, start):
    """Every input of an added gate and every changed input has a source in the cone or the start."""
    driven = {net for entry in cone["add"] for net in entry["outputs"].values()}
    dead = {entry["name"] for entry in cone["dead"]}
    faults = []

    def check(source, where):
        if "net" in source and source["net"] not in driven:
            faults.append(f"{where} reads {source['net']}, which no added gate drives")
        if "boundary" in source:
            net = source["boundary"]
            if net not in cone["boundary"]:
                faults.append(f"{where} reads {net}, which is not a boundary net")
            elif net not in start.driver:
                faults.append(f"{where} reads {net}, which the start netlist does not drive")
            elif start.driver[net][0] == "gate" and start.driver[net][1] in dead:
                faults.append(f"{where} reads {net}, whose driver is dead")

    for entry in cone["add"]:
        for pin, source in entry["inputs"].items():
            check(source, f"{entry['name']}/{pin}")
    for item in cone["changed_inputs"]:
        check(item["source"], item["sink"])
    names = [entry["name"] for entry in cone["add"]]
    if len(set(names)) != len(names):
        faults.append("an added gate appears twice")
    outputs = [net for entry in cone["add"] for net in entry["outputs"].values()]
    if len(set(outputs)) != len(outputs):
        faults.append("an added net has two drivers")
    if faults:
        raise ConeError(f"the cone is not closed: {'; '.join(faults[:5])}")


# Patched netlist

VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "begin",
                    "end", "always", "initial", "supply0", "supply1", "tri", "and", "or", "not", "buf"}


def verilog_identifier(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) and name not in VERILOG_KEYWORDS:
        return name
    return f"\\{name} "


def verilog_net(net, widths):
    if net.startswith("const:"):
        return f"1'b{net[6:]}"
    match = re.fullmatch(r"(.*)\[(\d+)\]", net)
    if match and match.group(1) in widths:
        return f"{verilog_identifier(match.group(1))}[{match.group(2)}]"
    return verilog_identifier(net)


def patched_design(start, cone):
    """The start netlist's instances with the cone applied, and the assigns of changed output ports."""
    dead = {entry["name"] for entry in cone["dead"]}
    existing = {name for _, name, _ in start.declarations} | set(start.ports)
    existing |= {net for _, pins in start.instances.values() for net in pins.values()}

    def net_of(source):
        if "const" in source:
            return f"const:{source['const']}"
        if "boundary" in source:
            return source["boundary"]
        return source["net"]

    # Move the drivers of changed output ports to nets of their own
    renamed = {}
    for item in cone["changed_inputs"]:
        if item["sink"].startswith("port:"):
            renamed[item["sink"][5:]] = f"{item['sink'][5:]}$released"
    new_nets = sorted({net for entry in cone["add"] for net in entry["outputs"].values()} | set(renamed.values()))
    clashes = [net for net in new_nets if net in existing]
    if clashes:
        raise ConeError(f"new nets clash with nets of the start netlist: {clashes[:3]}")

    def final(net):
        return renamed.get(net, net)

    changed = {item["sink"]: final(net_of(item["source"])) for item in cone["changed_inputs"]}
    instances = {}
    for name, (master, pins) in start.instances.items():
        if name in dead:
            continue
        instances[name] = (master, {pin: changed.get(f"{name}/{pin}", final(net)) for pin, net in pins.items()})
    for entry in cone["add"]:
        if entry["name"] in instances:
            raise ConeError(f"an added gate takes the name of a start cell: {entry['name']}")
        pins = {pin: final(net_of(source)) for pin, source in entry["inputs"].items()}
        pins.update(entry["outputs"])
        instances[entry["name"]] = (entry["master"], pins)
    assigns = [(sink[5:], net) for sink, net in changed.items() if sink.startswith("port:")]
    return instances, assigns, new_nets


def write_verilog(start, instances, assigns, new_nets, path):
    widths = start.widths
    ports = [name for kind, name, _ in start.declarations if kind in ("input", "output", "inout")]
    lines = [f"module {verilog_identifier(start.top)}({', '.join(verilog_identifier(port) for port in ports)});"]
    for kind, name, span in start.declarations:
        width = f" [{span[0]}:{span[1]}]" if span else ""
        lines.append(f"  {kind}{width} {verilog_identifier(name)};")
    for net in new_nets:
        lines.append(f"  wire {verilog_identifier(net)};")
    for port, net in assigns:
        lines.append(f"  assign {verilog_net(port, widths)} = {verilog_net(net, widths)};")

    # Join the bits of bus pins again, the highest first
    for name, (master, pins) in instances.items():
        buses = {}
        order = []
        for pin, net in pins.items():
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            base, index = (match.group(1), int(match.group(2))) if match else (pin, None)
            if base not in buses:
                buses[base] = {}
                order.append(base)
            buses[base][index] = net
        connections = []
        for base in order:
            bits = buses[base]
            if None in bits:
                if len(bits) != 1:
                    raise ConeError(f"{name}/{base} is connected both whole and by bits")
                connections.append(f".{base}({verilog_net(bits[None], widths)})")
                continue
            if sorted(bits) != list(range(len(bits))):
                raise ConeError(f"{name}/{base} has gaps in its bits")
            joined = ", ".join(verilog_net(bits[index], widths) for index in range(len(bits) - 1, -1, -1))
            connections.append(f".{base}({{{joined}}})")
        lines.append(f"  {master} {verilog_identifier(name)} ({', '.join(connections)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def prove_patched(start, changed, cone, template, work, label):
    """Write the start netlist with the cone applied and prove it equal to the new netlist."""
    path = os.path.join(work, f"{label}.v")
    write_verilog(start, *patched_design(start, cone), path)
    status, report = compare_netlists(template, path, changed.path, work, label)
    failed = differing_points(status, report, compare_points(start), len(start.sinks), label)
    if failed:
        raise ConeError(f"the patched start netlist differs from the new one at {len(failed)} compare points, "
                        f"first {min(failed)}")
    return path


# Outputs

def write_report(cone, path):
    counts = cone["counts"]
    lines = [
        "Changed cone",
        "",
        f"start netlist   {cone['start']}",
        f"changed netlist {cone['changed']}",
        "",
        "Method: " + cone["method"],
        "",
        f"Proof: {cone['proof']}.",
        "",
        f"register inputs, macro inputs and output ports compared  {counts['inputs_compared']}",
        f"points that the equivalence checker finds different      {counts['points_differing']}",
        f"with another structure                                   {counts['structure_differs']}",
        f"  with another function (changed)                        {counts['function_differs']}",
        f"  restructured, same function (start logic stays)        {counts['restructured_same_function']}",
        f"gates to add                                             {counts['gates_added']}",
        f"boundary nets of the start netlist                       {counts['boundary_nets']}",
        f"start gates that become dead                             {counts['gates_dead']}",
        f"start nets that gain or lose a pin                       {counts['nets_repinned']}",
        "",
        "Changed inputs and their new source",
    ]
    for item in cone["changed_inputs"]:
        lines.append(f"  {item['sink']}  <-  {describe(item['source'], cone)}")
    lines += ["", "Restructured inputs with the same function, by unit"]
    units = {}
    for sink in cone["restructured_inputs"]:
        unit = sink.split(".")[0] if "/" in sink else "ports"
        units[unit] = units.get(unit, 0) + 1
    for unit, count in sorted(units.items()):
        lines.append(f"  {unit:30s} {count}")
    lines += ["", "Gates to add"]
    for entry in cone["add"]:
        inputs = ", ".join(f"{pin}={describe(source, cone)}" for pin, source in entry["inputs"].items())
        outputs = ", ".join(f"{pin}={net}" for pin, net in entry["outputs"].items())
        lines.append(f"  {entry['name']} {entry['master']} ({inputs}) -> ({outputs})")
    lines += ["", "Dead start gates"]
    for entry in cone["dead"]:
        lines.append(f"  {entry['name']} {entry['master']}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def describe(source, cone):
    if "const" in source:
        return f"constant {source['const']}"
    if "net" in source:
        return source["net"]
    item = cone["boundary"][source["boundary"]]
    if "port" in item:
        return f"port {item['port']}"
    return f"{item['instance']}/{item['pin']}"


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\\\"{};]", text) else text


def write_tcl(cone, path):
    """The cone as Tcl lists, for the layout tool, which has no JSON reader."""

    def source_words(source):
        if "const" in source:
            return f"const {source['const']}"
        if "net" in source:
            return f"net {tcl_word(source['net'])}"
        item = cone["boundary"][source["boundary"]]
        if "port" in item:
            return f"port {tcl_word(item['port'])}"
        return f"pin {{{tcl_word(item['instance'])} {item['pin']}}}"

    lines = ["set eco_add {"]
    for entry in cone["add"]:
        inputs = " ".join(f"{pin} {{{source_words(source)}}}" for pin, source in entry["inputs"].items())
        outputs = " ".join(f"{pin} {tcl_word(net)}" for pin, net in entry["outputs"].items())
        lines.append(f"    {{{tcl_word(entry['name'])} {entry['master']} {{{inputs}}} {{{outputs}}}}}")
    lines.append("}")
    lines.append("set eco_sinks {")
    for item in cone["changed_inputs"]:
        if item["sink"].startswith("port:"):
            where = f"port {tcl_word(item['sink'][5:])}"
        else:
            instance, pin = item["sink"].rsplit("/", 1)
            where = f"pin {{{tcl_word(instance)} {pin}}}"
        lines.append(f"    {{{{{where}}} {{{source_words(item['source'])}}}}}")
    lines.append("}")
    lines.append("set eco_dead {")
    for entry in cone["dead"]:
        lines.append(f"    {tcl_word(entry['name'])}")
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Run

def run(start_path, changed_path, liberty, template, work, prefix, layout=None):
    in_layout = layout_names(layout) if layout else None
    start = Netlist(start_path)
    changed = Netlist(changed_path)
    say(f"read {len(start.instances)} cells of {start_path} and {len(changed.instances)} of {changed_path}")
    masters = {master for netlist in (start, changed) for master, _ in netlist.instances.values()}
    cells = read_liberty(liberty, masters)
    start.bind(cells)
    changed.bind(cells)
    cone = find_cone(start, changed, template, work, prefix, in_layout)
    if layout:
        cone["layout"] = layout

    # Prove the patched start netlist equal to the new one everywhere
    patched = prove_patched(start, changed, cone, template, work, "patched")
    cone["patched"] = patched
    cone["proof"] = (f"{patched}, the start netlist with the cone, is equal to the new netlist at all "
                     f"{len(start.sinks)} compare points")
    say(f"proved: {cone['proof']}")
    return cone


def selftest(liberty, template, work):
    """The script must pass on good netlists and fail on bad ones."""
    header = ("module frc_sampler(core_clk, cfg_clk, a, b, c, y);\n  input core_clk;\n  input cfg_clk;\n"
              "  input a;\n  input b;\n  input c;\n  output y;\n  wire n1;\n  wire n2;\n  wire q1;\n  wire q2;\n")
    flops = ("  DFFHQNx1_ASAP7_75t_R \\first$_DFF_P_  (.QN(q1), .CLK(core_clk), .D(n1));\n"
             "  DFFHQNx1_ASAP7_75t_R \\second$_DFF_P_  (.QN(q2), .CLK(cfg_clk), .D(n2));\n")
    output = "  INVx1_ASAP7_75t_R out (.Y(y), .A(q2));\n"
    logic = {
        "start": "  AND2x2_ASAP7_75t_R g1 (.Y(n1), .A(a), .B(b));\n"
                 "  OR2x2_ASAP7_75t_R g2 (.Y(n2), .A(q1), .B(c));\n",
        "same": "  AND2x2_ASAP7_75t_L h1 (.Y(n1), .A(b), .B(a));\n"
                "  OR2x2_ASAP7_75t_R h2 (.Y(n2), .A(c), .B(q1));\n",
        "restructured": "  AND2x2_ASAP7_75t_R g1 (.Y(n1), .A(a), .B(b));\n"
                        "  wire m1;\n  wire m2;\n  wire m3;\n"
                        "  INVx1_ASAP7_75t_R k1 (.Y(m1), .A(q1));\n"
                        "  INVx1_ASAP7_75t_R k2 (.Y(m2), .A(c));\n"
                        "  NAND2xp5_ASAP7_75t_R k3 (.Y(n2), .A(m1), .B(m2));\n",
        "changed": "  AND2x2_ASAP7_75t_R g1 (.Y(n1), .A(a), .B(b));\n"
                   "  wire m1;\n"
                   "  AND2x2_ASAP7_75t_R k1 (.Y(m1), .A(q1), .B(a));\n"
                   "  OR2x2_ASAP7_75t_R k2 (.Y(n2), .A(m1), .B(c));\n",
        "reused": "  AND2x2_ASAP7_75t_R g1 (.Y(n1), .A(a), .B(b));\n"
                  "  wire m1;\n"
                  "  AND2x2_ASAP7_75t_R k1 (.Y(m1), .A(b), .B(a));\n"
                  "  OR3x1_ASAP7_75t_R k2 (.Y(n2), .A(m1), .B(c), .C(q1));\n",
    }
    files = {}
    for label, body in logic.items():
        files[label] = os.path.join(work, f"{label}.v")
        with open(files[label], "w") as handle:
            handle.write(header + body + flops + output + "endmodule\n")
    files["port"] = os.path.join(work, "port.v")
    with open(files["port"], "w") as handle:
        handle.write(header + logic["start"] + flops + "  NAND2xp5_ASAP7_75t_R out (.Y(y), .A(q2), .B(a));\n"
                     "endmodule\n")

    # Add a clock gate whose enable changes, with a register behind it
    gated = ("  output z;\n  wire e1;\n  wire gated_clock;\n  wire q3;\n"
             "  ICGx1_ASAP7_75t_R gate (.GCLK(gated_clock), .CLK(core_clk), .ENA(e1), .SE(b));\n"
             "  DFFHQNx1_ASAP7_75t_R \\third$_DFF_P_  (.QN(q3), .CLK(gated_clock), .D(q1));\n"
             "  INVx1_ASAP7_75t_R out_z (.Y(z), .A(q3));\n")
    for label, enable in (("gated_start", "AND2x2_ASAP7_75t_R"), ("gated_changed", "OR2x2_ASAP7_75t_R")):
        files[label] = os.path.join(work, f"{label}.v")
        with open(files[label], "w") as handle:
            handle.write(header.replace(", y);", ", y, z);") + gated + f"  {enable} ge (.Y(e1), .A(a), .B(c));\n"
                         + logic["start"] + flops + output + "endmodule\n")
    layouts = {}
    for label, names in (("full", "g1 g2 out"), ("thinned", "g2 out")):
        layouts[label] = os.path.join(work, f"layout_{label}.v")
        with open(layouts[label], "w") as handle:
            handle.write("".join(f"  INVx1_ASAP7_75t_R {name} (.A(a), .Y(y));\n" for name in names.split()))
    renamed = os.path.join(work, "renamed.v")
    with open(renamed, "w") as handle:
        handle.write(header + logic["start"] + flops.replace("second$", "other$") + output + "endmodule\n")

    masters = set()
    for path in list(files.values()) + [renamed]:
        masters |= {master for master, _ in Netlist(path).instances.values()}
    read_liberty(liberty, masters)
    failures = []

    def expect(label, good, action):
        try:
            result = action()
        except ConeError as error:
            if good:
                failures.append(f"{label}: failed on a good input ({error})")
                say(f"selftest {label}: FAILED, {error}")
            else:
                say(f"selftest {label}: refused as it must be ({error})")
            return None
        if good:
            say(f"selftest {label}: passed")
        else:
            failures.append(f"{label}: passed on a bad input")
            say(f"selftest {label}: FAILED, a bad input passed")
        return result

    def counts(label, expected, layout=None, first="start"):
        cone = run(files[first], files[label], liberty, template, os.path.join(work, label), "eco_", layout)
        found = {key: cone["counts"][key] for key in expected}
        if found != expected:
            raise ConeError(f"counts {found}, expected {expected}")
        return cone

    for label in list(files) + ["renamed", "none", "no_answer", "no_report"]:
        os.makedirs(os.path.join(work, label), exist_ok=True)
    expect("identical netlists", True,
           lambda: counts("start", {"structure_differs": 0, "gates_added": 0, "gates_dead": 0}))
    expect("swapped pins and another flavor", True,
           lambda: counts("same", {"structure_differs": 0, "gates_added": 0}))
    expect("restructured logic", True,
           lambda: counts("restructured", {"structure_differs": 1, "function_differs": 0, "gates_added": 0}))
    cone = expect("changed function", True,
                  lambda: counts("changed", {"function_differs": 1, "gates_added": 2, "gates_dead": 1}))
    expect("changed output port", True,
           lambda: counts("port", {"function_differs": 1, "gates_added": 1, "gates_dead": 1}))
    expect("changed clock gate enable", True,
           lambda: counts("gated_changed", {"points_differing": 1, "function_differs": 1, "gates_added": 1,
                                            "gates_dead": 1}, first="gated_start"))
    expect("boundary on a gate of the layout", True,
           lambda: counts("reused", {"function_differs": 1, "gates_added": 1}, layouts["full"]))
    expect("boundary gate gone from the layout", True,
           lambda: counts("reused", {"function_differs": 1, "gates_added": 2}, layouts["thinned"]))
    expect("renamed register", False,
           lambda: run(files["start"], renamed, liberty, template, os.path.join(work, "renamed"), "eco_"))
    expect("missing netlist", False,
           lambda: run(files["start"], os.path.join(work, "none.v"), liberty, template, os.path.join(work, "none"),
                       "eco_"))
    expect("equivalence checker without an answer", False,
           lambda: run(files["start"], files["changed"], liberty, "false {golden} {candidate} {work} || exit 2",
                       os.path.join(work, "no_answer"), "eco_"))
    expect("equivalence checker without a report", False,
           lambda: run(files["start"], files["changed"], liberty, "false {golden} {candidate} {work}",
                       os.path.join(work, "no_report"), "eco_"))
    expect("equivalence check of a netlist that is not there", False,
           lambda: compare_netlists(template, os.path.join(work, "none.v"), files["start"],
                                    os.path.join(work, "none"), "missing"))
    if cone is not None:
        start = Netlist(files["start"])
        start.bind(read_liberty(liberty, {master for master, _ in start.instances.values()}))
        points = compare_points(start)
        with open(os.path.join(work, "changed", "changed", "report.json")) as handle:
            report = json.load(handle)
        doctored = {label: json.loads(json.dumps(report)) for label in ("unknown", "undecided", "cut")}
        doctored["unknown"]["diagnosis"]["failing"][0].update(golden="none:data", candidate="none:data")
        doctored["undecided"]["diagnosis"]["undecided"] = 1
        doctored["cut"]["diagnosis"]["failing_found"] = 2
        for label, title in (("unknown", "report with an unknown compare point"),
                             ("undecided", "report with undecided points"),
                             ("cut", "report with differing points left out")):
            expect(title, False, lambda: differing_points(1, doctored[label], points, len(start.sinks), "selftest"))
        broken = json.loads(json.dumps(cone))
        broken["add"] = broken["add"][1:]
        expect("cone with a gate left out", False, lambda: check_closed(broken, start))
        changed = Netlist(files["changed"])
        changed.bind(start.cells)
        wrong = json.loads(json.dumps(cone))
        wrong["changed_inputs"][0]["source"] = {"boundary": "q1"}
        wrong["boundary"]["q1"] = {"instance": "first$_DFF_P_", "pin": "QN", "net": "q1"}
        expect("cone with a wrong source", False,
               lambda: prove_patched(start, changed, wrong, template, work, "wrong_source"))
    else:
        failures.append("the bad cones were not tried, because the changed function case failed")
    if failures:
        for failure in failures:
            say(f"selftest failure: {failure}")
        return 1
    say("selftest passed: good netlists pass, and every bad input is refused")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Find the cone that a functional change alters between two "
                                     "synthesized netlists.")
    parser.add_argument("--start", help="netlist of the released layout's synthesis")
    parser.add_argument("--changed", help="netlist of the patched RTL's synthesis")
    parser.add_argument("--json", help="cone for the layout ECO")
    parser.add_argument("--report", help="readable report")
    parser.add_argument("--tcl", help="cone as Tcl lists for the layout tool")
    parser.add_argument("--layout", help="netlist of the released layout; boundary nets are taken only from "
                        "gates that it still has")
    parser.add_argument("--liberty", nargs="+", default=None, help="Liberty files of every cell used")
    parser.add_argument("--work", help="folder for the equivalence checks and the patched netlist")
    parser.add_argument("--equiv-command", help="equivalence checker command with {golden}, {candidate} and "
                        "{work}; default $ECO_EQUIV")
    parser.add_argument("--prefix", default="eco_", help="start of the names of added gates and nets")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    liberty = args.liberty or default_liberty()
    work = args.work or tempfile.mkdtemp(prefix="eco_cone_")
    os.makedirs(work, exist_ok=True)
    try:
        template = equivalence_template(args.equiv_command)
        if args.selftest:
            return selftest(liberty, template, work)
        if not (args.start and args.changed and args.json and args.report):
            parser.error("--start, --changed, --json and --report are needed")
        cone = run(args.start, args.changed, liberty, template, work, args.prefix, args.layout)
    except ConeError as error:
        say(f"FAILED: {error}")
        return 1
    with open(args.json, "w") as handle:
        json.dump(cone, handle, indent=1)
    write_report(cone, args.report)
    if args.tcl:
        write_tcl(cone, args.tcl)
    counts = cone["counts"]
    say(f"{counts['function_differs']} inputs change, {counts['restructured_same_function']} restructured ones "
        f"keep the start logic; {counts['gates_added']} gates to add, {counts['gates_dead']} start gates dead, "
        f"{counts['boundary_nets']} boundary nets")
    say(f"cone in {args.json}, report in {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
