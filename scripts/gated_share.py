#!/usr/bin/env python3
# Share of clock-gated flops in a netlist

import argparse
import re
import sys
import tempfile
from pathlib import Path

import used_spares
from check_spares import spare_prefix

FLOP = re.compile(r"^(ASYNC_DFF|DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
TIE = re.compile(r"^TIE")
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE)


class NetlistError(Exception):
    pass


def say(text):
    print(f"gated_share: {text}", flush=True)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.MULTILINE)
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        line += value.count("\n")
        position = match.end()
        if kind == "space":
            continue
        if kind == "escaped":
            value = value[1:]
        yield value, line


def statements(text):
    """Split the netlist into statements of tokens, with endmodule as one of its own."""
    current = []
    depth = 0
    for value, line in tokens(text):
        if value == "endmodule" and not current:
            yield [value], line
            continue
        current.append(value)
        if value in "([{":
            depth += 1
        elif value in ")]}":
            depth -= 1
        elif value == ";" and depth == 0:
            yield current, line
            current = []
    if current:
        raise NetlistError(f"the netlist ends inside a statement: {' '.join(current[:8])}")


def net_name(parts):
    """Join a single net reference such as name or name[3]; None for anything wider."""
    if len(parts) == 1:
        return parts[0]
    if len(parts) == 4 and parts[1] == "[" and parts[3] == "]" and parts[2].isdigit():
        return f"{parts[0]}[{parts[2]}]"
    return None


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.widths = {}
        self.aliases = {}
        self.instances = []


def parse_range(words, line):
    if words and words[0] == "[":
        if len(words) < 5 or words[2] != ":" or words[4] != "]":
            raise NetlistError(f"line {line}: cannot read the range of a declaration")
        return (int(words[1]), int(words[3])), words[5:]
    return None, words


def bits(module, name):
    width = module.widths.get(name)
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def parse_declaration(module, words, line):
    kind = words[0]
    rest = words[1:]
    while rest and rest[0] in ("wire", "reg", "logic", "signed", "supply0", "supply1"):
        rest = rest[1:]
    width, rest = parse_range(rest, line)
    names = [word for word in rest[:-1] if word != ","]
    for name in names:
        if width:
            module.widths[name] = width
        if kind == "input":
            module.inputs.update(bits(module, name))


def parse_assign(module, words, line):
    if "=" not in words:
        raise NetlistError(f"line {line}: an assign without =")
    split = words.index("=")
    left = words[1:split]
    right = words[split + 1:-1]
    left_name = net_name(left)
    right_name = net_name(right)
    # Alias whole single nets, or two names of one width bit by bit
    if left_name and right_name:
        left_bits = bits(module, left_name) if left_name in module.widths else [left_name]
        right_bits = bits(module, right_name) if right_name in module.widths else [right_name]
        if len(left_bits) == len(right_bits):
            module.aliases.update(zip(left_bits, right_bits))


def parse_instance(module, words, line):
    cell = words[0]
    rest = words[1:]
    if rest and rest[0] == "#":
        depth = 0
        for index, word in enumerate(rest[1:], start=1):
            depth += word == "("
            depth -= word == ")"
            if depth == 0:
                rest = rest[index + 1:]
                break
    if len(rest) < 3 or rest[1] != "(":
        raise NetlistError(f"line {line}: cannot read the instance of {cell}")
    name = rest[0]
    body = rest[2:-2]
    if rest[-2] != ")":
        raise NetlistError(f"line {line}: instance {name} is not closed")
    pins = {}
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or index + 2 >= len(body) or body[index + 2] != "(":
            raise NetlistError(f"line {line}: instance {name} has a connection that is not by name")
        pin = body[index + 1]
        depth = 0
        end = index + 2
        while True:
            depth += body[end] in "([{"
            depth -= body[end] in ")]}"
            if depth == 0:
                break
            end += 1
            if end >= len(body):
                raise NetlistError(f"line {line}: pin {pin} of {name} is not closed")
        pins[pin] = net_name(body[index + 3:end])
        index = end + 1
    module.instances.append((cell, name, pins))


def parse(text):
    modules = {}
    module = None
    for words, line in statements(text):
        head = words[0]
        if head == "module":
            module = Module(words[1])
            modules[module.name] = module
        elif module is None:
            raise NetlistError(f"line {line}: {head} outside a module")
        elif head == "endmodule":
            module = None
        elif head in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            parse_declaration(module, words, line)
        elif head == "assign":
            parse_assign(module, words, line)
        elif head in ("timeunit", "timeprecision", "specify", "parameter", "localparam"):
            continue
        else:
            parse_instance(module, words, line)
    if module is not None:
        raise NetlistError(f"module {module.name} has no endmodule")
    if not modules:
        raise NetlistError("no module found")
    return modules


def top_module(modules, name):
    if name:
        if name not in modules:
            raise NetlistError(f"no module {name}")
        return modules[name]
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [module for module in modules.values() if module.name not in used]
    if len(tops) != 1:
        raise NetlistError(f"{len(tops)} top modules ({', '.join(m.name for m in tops)}), give --top")
    top = tops[0]
    inner = sorted({cell for cell, _, _ in top.instances if cell in modules})
    if inner:
        raise NetlistError(f"the netlist is hierarchical ({', '.join(inner[:4])}), which this script does not follow")
    return top


def trace(module, flop_name, net, drivers):
    """Follow a clock net back to a port, counting the clock gates on the way."""
    gates = 0
    seen = set()
    while True:
        while net in module.aliases:
            net = module.aliases[net]
        if net in seen:
            raise NetlistError(f"the clock of {flop_name} runs in a loop through {net}")
        seen.add(net)
        if net in module.inputs:
            return net, gates
        driver = drivers.get(net)
        if driver is None:
            raise NetlistError(f"the clock of {flop_name} cannot be traced past net {net}, "
                               "which no buffer, inverter, clock gate or input port drives")
        kind, cell, source = driver
        if kind == "gate":
            gates += 1
        if source is None:
            raise NetlistError(f"the clock of {flop_name} reaches {cell} with no input net")
        net = source


def measure(text, top_name=None, prefix="spare_", listed=None):
    modules = parse(text)
    module = top_module(modules, top_name)
    say(f"module {module.name}: {len(module.instances)} instances, {len(module.inputs)} input bits")

    # Map the output net of each buffer, inverter and clock gate to its input net
    drivers = {}
    flops = []
    tied = set()
    for cell, name, pins in module.instances:
        if TIE.match(cell):
            tied.update(net for net in pins.values() if net is not None)
        elif CLOCK_GATE.match(cell):
            drivers[pins.get("GCLK")] = ("gate", cell, pins.get("CLK"))
        elif BUFFER.match(cell) or INVERTER.match(cell):
            drivers[pins.get("Y")] = ("buffer", cell, pins.get("A"))
        elif FLOP.match(cell):
            flops.append((name, pins.get("CLK")))
    drivers.pop(None, None)
    if not flops:
        raise NetlistError("no flops found")
    say(f"tracing the clocks of {len(flops)} flops")

    # Hold the list of used spares to the netlist
    listed = listed or {}
    masters, nets = used_spares.from_verilog(text)
    used, faults = used_spares.judge(listed, masters, nets, prefix, f"module {module.name}", speak=say)
    if faults:
        raise NetlistError("; ".join(faults))

    # Set aside the spare flops, which carry the spare prefix and have their clock pin on a tie.
    # Any other flop, a used spare flop among them, is traced to its clock port.
    counts = {}
    spares = 0
    for name, clock_net in flops:
        if clock_net is None:
            raise NetlistError(f"flop {name} has no clock net")
        if name.startswith(prefix) and clock_net in tied:
            spares += 1
            continue
        port, gates = trace(module, name, clock_net, drivers)
        total, gated = counts.get(port, (0, 0))
        counts[port] = (total + 1, gated + (gates > 0))
    say(f"{spares} unclocked spare flops set aside, {len(used_spares.flops(listed))} used spare flops counted")
    return counts


def report(counts):
    print(f"{'clock':12s} {'flops':>7s} {'gated':>7s} {'share':>7s}")
    all_flops = 0
    all_gated = 0
    for port in sorted(counts):
        total, gated = counts[port]
        all_flops += total
        all_gated += gated
        print(f"{port:12s} {total:7d} {gated:7d} {100.0 * gated / total:6.1f}%")
    print(f"{'all':12s} {all_flops:7d} {all_gated:7d} {100.0 * all_gated / all_flops:6.1f}%")


GOOD_NETLIST = """
module top (clock, data, result);
  input clock;
  input data;
  output result;
  wire tree, gated, enable, tied;
  BUFx2_ASAP7_75t_R tree_buffer (.A(clock), .Y(tree));
  ICGx1_ASAP7_75t_R gate (.CLK(tree), .ENA(enable), .SE(1'b0), .GCLK(gated));
  DFFHQNx1_ASAP7_75t_R free_flop (.CLK(tree), .D(data), .QN(enable));
  SDFHx1_ASAP7_75t_R gated_flop (.CLK(gated), .D(data), .SE(1'b0), .SI(1'b0), .QN(result));
  TIELOx1_ASAP7_75t_R spare_north1_tie_0 (.L(tied));
  SDFHx1_ASAP7_75t_R spare_north1_8 (.CLK(tied), .D(tied), .SE(tied), .SI(tied), .QN());
endmodule
"""


CLOCKED_SPARE = GOOD_NETLIST.replace("spare_north1_8 (.CLK(tied), .D(tied)", "spare_north1_8 (.CLK(gated), .D(data)")


def selftest(settings):
    bad_inputs = {
        "a flop clocked by a logic gate": GOOD_NETLIST.replace(
            "BUFx2_ASAP7_75t_R tree_buffer (.A(clock), .Y(tree));",
            "NAND2xp5_ASAP7_75t_R tree_buffer (.A(clock), .B(data), .Y(tree));"),
        "a netlist that cannot be read": GOOD_NETLIST.replace(".Y(tree));", ".Y(tree) ?"),
        "a netlist without flops": re.sub(r"\s+(DFFHQN|SDFH)x1.*?;", "", GOOD_NETLIST),
        "an unclocked flop that is no spare": GOOD_NETLIST.replace("spare_north1_8", "lone_flop"),
        "a clocked spare flop that is not listed": CLOCKED_SPARE,
    }
    listed = {"spare_north1_8": {"master": "SDFHx1_ASAP7_75t_R", "island": "north1", "use": "flop", "line": 1}}
    failures = 0
    say("self-test on a good netlist with one of two flops behind a clock gate and a spare flop")
    try:
        counts = measure(GOOD_NETLIST)
        if counts != {"clock": (2, 1)}:
            say(f"wrong count on the good netlist: {counts}")
            failures += 1
    except NetlistError as error:
        say(f"the good netlist failed: {error}")
        failures += 1
    for label, text in bad_inputs.items():
        say(f"self-test on {label}")
        try:
            measure(text)
            say(f"{label} was not caught")
            failures += 1
        except NetlistError as error:
            say(f"caught as expected: {error}")
    say("self-test on a listed spare flop behind the clock gate, which counts as gated")
    try:
        counts = measure(CLOCKED_SPARE, listed=listed)
        if counts != {"clock": (3, 2)}:
            say(f"wrong count with the listed spare: {counts}")
            failures += 1
    except NetlistError as error:
        say(f"the listed spare failed: {error}")
        failures += 1
    say("self-test on a listed spare flop that is still unclocked")
    try:
        measure(GOOD_NETLIST, listed=listed)
        say("a listed spare that is not in use was not caught")
        failures += 1
    except NetlistError as error:
        say(f"caught as expected: {error}")
    with tempfile.TemporaryDirectory() as folder:
        missing = Path(folder) / "missing.v"
        say("self-test on a missing file")
        if run(missing, None, None, settings) == 0:
            failures += 1
    print("SELFTEST PASS" if failures == 0 else f"SELFTEST FAIL: {failures} cases")
    return 0 if failures == 0 else 1


def run(path, top, list_path, settings):
    try:
        say(f"reading {path}")
        text = Path(path).read_text()
        prefix = spare_prefix(settings)
        counts = measure(text, top, prefix, used_spares.read_list(list_path, prefix))
    except (OSError, UnicodeDecodeError, ValueError, NetlistError) as error:
        say(f"FAIL: {error}")
        return 1
    report(counts)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Count the flops clocked through a clock gate, per clock")
    parser.add_argument("netlist", nargs="?", help="flat gate-level Verilog netlist")
    parser.add_argument("--top", help="top module, if the file holds several")
    parser.add_argument("--settings", required=True, help="settings folder of the part")
    parser.add_argument("--used-spares", help="spares that a metal-only change put to use, one "
                        "'instance master island use' line each")
    parser.add_argument("--selftest", action="store_true", help="show that bad netlists and lists fail")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args.settings)
    if not args.netlist:
        parser.error("give a netlist or --selftest")
    return run(args.netlist, args.top, args.used_spares, args.settings)


if __name__ == "__main__":
    sys.exit(main())
