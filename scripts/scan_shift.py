#!/usr/bin/env python3
# Scan shift simulation

import argparse
import random
import re
import shutil
import subprocess
import sys
import threading
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_cells  # noqa: E402
import used_spares  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan" / "frc_scan_tb.sv"
BENCH_TOP = "frc_scan_tb"
MACRO_MODELS = [ROOT / "models" / "fakeram7_256x256.sv", ROOT / "models" / "fakeram7_64x256.sv"]
CHAIN_COUNT = 16
HEADER = "0011010111001000"
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
AND_GATE = re.compile(r"^AND2")
SHIFT_ENABLE = "scan_en"
SELFTEST_BROKEN = 3
SELFTEST_SHORTENED = 7
SELFTEST_MACRO = "g_bank_pair[1].u_bank_pair.u_frame_b.u_macro"
MACRO_MASTER = re.compile(r"^fakeram7_")


def say(text):
    print(f"scan: {text}", flush=True)


def plain(name):
    return name.replace("\\", "").strip()


def read_chains(path):
    chains = {}
    clocks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3 or not fields[0].isdigit():
            raise ValueError(f"{path} line {number} is not 'chain clock instance': {line!r}")
        chains.setdefault(int(fields[0]), []).append(plain(fields[2]))
        clocks[int(fields[0])] = fields[1]
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise ValueError(f"{path} lists chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    return chains, clocks


class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.masters = {}
        self.pins = {}
        self.raw_names = {}
        self.loads = {}
        self.aliases = {}
        body = re.sub(r"/\*.*?\*/|//[^\n]*", "", self.text, flags=re.S)
        instance = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^(){}\s]+)\s*\)")
        assign = re.compile(r"^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$")
        for statement in body.split(";"):
            statement = statement.strip()
            match = assign.match(statement)
            if match:
                self.aliases.setdefault(plain(match.group(2)), []).append(plain(match.group(1)))
                continue
            match = instance.match(statement)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
                continue
            name = plain(match.group(2))
            self.masters[name] = match.group(1)
            self.raw_names[name] = match.group(2)
            self.pins[name] = {pin: plain(net) for pin, net in connection.findall(match.group(3))}
            for pin, net in self.pins[name].items():
                self.loads.setdefault(net, []).append((name, pin))

    def follow(self, net, end):
        """Scan inputs and the end port that a net reaches through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == end:
                found.append((None, inversions))
            pending += [(alias, inversions) for alias in self.aliases.get(net, [])]
            for name, pin in self.loads.get(net, []):
                master = self.masters[name]
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append((name, inversions))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)) and "Y" in self.pins[name]:
                    pending.append((self.pins[name]["Y"], inversions + bool(INVERTER.match(master))))
                elif pin in ("A", "B") and AND_GATE.match(master) and "Y" in self.pins[name]:
                    other = self.pins[name].get("B" if pin == "A" else "A")
                    if other is not None and self.comes_from(other, SHIFT_ENABLE):
                        pending.append((self.pins[name]["Y"], inversions))
        return found

    def comes_from(self, net, port):
        """Whether a net is the port itself or a buffered copy of it, with no inversion."""
        drivers = self.drivers()
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net == port:
                return True
            if net in self.alias_sources:
                net = self.alias_sources[net]
                continue
            name = drivers.get(net)
            if name is None or not BUFFER.match(self.masters[name]):
                return False
            net = self.pins[name].get("A")
        return False

    def drivers(self):
        """The cell that drives each net, and the source of each assigned net."""
        if not hasattr(self, "driver_map"):
            self.driver_map = {pins["Y"]: name for name, pins in self.pins.items() if "Y" in pins}
            self.alias_sources = {target: source for source, targets in self.aliases.items() for target in targets}
        return self.driver_map

    def trace(self, index):
        """Flops of a chain from scan_in to scan_out, with the inverters on its links."""
        flops = []
        inversions = 0
        net = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        while True:
            found = self.follow(net, end)
            if len(found) != 1:
                return flops, inversions, f"after {len(flops)} flops the chain reaches {len(found)} scan inputs or ends"
            flop, count = found[0]
            inversions += count
            if flop is None:
                return flops, inversions, None
            if flop in flops:
                return flops, inversions, f"the chain loops at {flop}"
            flops.append(flop)
            net = self.pins[flop].get("QN")
            if net is None:
                return flops, inversions, f"{flop} has no QN"


def break_chain(netlist, chains):
    """Netlist text in which one flop of a chain takes the scan input of the flop before it."""
    flops = chains[SELFTEST_BROKEN]
    position = len(flops) // 2
    victim, previous = flops[position], flops[position - 1]
    source = netlist.pins[previous]["SI"]
    raw = netlist.raw_names[victim]
    start = re.search(re.escape(raw) + r"\s*\(", netlist.text).end()
    pin = re.compile(r"\.SI\s*\(\s*(\\\S+|[^(){}\s]+)\s*\)").search(netlist.text, start)
    text = netlist.text[:pin.start()] + f".SI({source})" + netlist.text[pin.end():]
    say(f"self-test: {victim} of chain {SELFTEST_BROKEN} now takes the scan input of {previous}")
    return text


def open_gate_in_shift(text, macro):
    """Tie the test enable of a macro's clock gate low, or give None where the macro has no gate."""
    gate = macro[:-len("u_macro")] + "u_clock_gate.u_cell"
    found = re.search(r"^\s*ICG\w*\s+" + re.escape("\\" + gate) + r"\s*\(", text, re.M)
    if not found:
        return None
    end = text.index(";", found.end())
    connection = re.search(r"\.SE\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", text[found.end():end])
    if not connection:
        raise ValueError(f"{gate} has no SE connection")
    say(f"self-test: {gate} takes its test enable from 1'b0 instead of {connection.group(1).strip()}")
    return (text[:found.end() + connection.start()] + ".SE(1'b0)" + text[found.end() + connection.end():])


def patterns(chains, bits, seed):
    generator = random.Random(seed)
    sequences = {}
    for index in chains:
        sequences[index] = HEADER + "".join(generator.choice("01") for _ in range(bits - len(HEADER)))
    return sequences


def simulate(netlist, sequences, cycles, work, timeout, macro_count):
    # Write one row of scan_in bits per shift cycle, chain 15 first
    rows = []
    for cycle in range(cycles):
        bits = ["0"] * CHAIN_COUNT
        for index, sequence in sequences.items():
            if cycle < len(sequence):
                bits[index] = sequence[cycle]
        rows.append("".join(reversed(bits)))
    pattern_file = work / "patterns.txt"
    pattern_file.write_text("\n".join(rows) + "\n")

    # Compile the testbench with the netlist and the kit's cell models
    for program in ("iverilog", "vvp"):
        if shutil.which(program) is None:
            raise RuntimeError(f"{program} is not installed")
    copy = kit_cells.regular_vt_copy(netlist, work / "netlist_rvt.v")
    files = [BENCH, copy] + kit_cells.model_files() + MACRO_MODELS
    (work / "files.f").write_text("".join(f"{path}\n" for path in files))
    compiled = work / "scan.vvp"
    say(f"compiling {netlist} with the kit's cell models")
    result = subprocess.run(["iverilog", "-g2012", "-s", BENCH_TOP, "-o", str(compiled), "-c", str(work / "files.f")],
                            cwd=work, capture_output=True, text=True, timeout=timeout)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f"compilation failed, see {work / 'compile.log'}")

    # Run and collect scan_out after each rising edge
    say(f"simulating {cycles} shift cycles, log in {work / 'simulation.log'}")
    outputs = {}
    names = {}
    clocks = {}
    with open(work / "simulation.log", "w") as log:
        process = subprocess.Popen(["vvp", "-n", str(compiled), f"+patterns={pattern_file}", f"+cycles={cycles}"],
                                   cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        # Kill a run that hangs without printing, which the read below would wait on for ever
        expired = threading.Event()
        watchdog = threading.Timer(timeout, lambda: (expired.set(), process.kill()))
        watchdog.start()
        try:
            for line in process.stdout:
                log.write(line)
                fields = line.split()
                if fields[:1] == ["shift"] and len(fields) == 3:
                    outputs[int(fields[1])] = fields[2]
                elif fields[:1] == ["clocks"] and len(fields) == 4:
                    clocks[int(fields[1])] = (fields[2], fields[3])
                elif fields[:1] == ["macro"] and len(fields) == 3:
                    names[int(fields[1])] = fields[2]
                elif line.startswith("scan: "):
                    print(line, end="", flush=True)
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            raise RuntimeError(f"the simulation ran past {timeout} s")
        finally:
            watchdog.cancel()
    if expired.is_set():
        raise RuntimeError(f"the simulation ran past {timeout} s")
    if status != 0 or len(outputs) != cycles or any(len(value) != CHAIN_COUNT for value in outputs.values()):
        raise RuntimeError(f"the simulation gave {len(outputs)} of {cycles} cycles (exit {status})")
    if len(clocks) != cycles or len(names) != macro_count or \
            any(len(pulses) != macro_count or len(unknown) != macro_count for pulses, unknown in clocks.values()):
        raise RuntimeError(f"the simulation gave the macro clocks of {len(clocks)} of {cycles} cycles "
                           f"for {len(names)} of {macro_count} macros")
    streams = {index: "".join(outputs[cycle][CHAIN_COUNT - 1 - index] for cycle in range(1, cycles + 1))
               for index in range(CHAIN_COUNT)}
    macro_clocks = {names[m]: [(int(clocks[cycle][0][m]), clocks[cycle][1][m] == "x") for cycle in range(1, cycles + 1)]
                    for m in range(macro_count)}
    return streams, macro_clocks


def measure(stream, sequence):
    """Shift count and polarity at which the sequence first comes out whole."""
    inverse = sequence.translate(str.maketrans("01", "10"))
    for delay in range(len(stream) - len(sequence) + 1):
        window = stream[delay:delay + len(sequence)]
        if window == sequence:
            return delay + 1, 0
        if window == inverse:
            return delay + 1, 1
    return None, None


def judge(chains, clocks, netlist, streams, sequences):
    failed = set()
    say("chain  clock     file  traced  inverters  first known  measured  polarity  result")
    for index in range(CHAIN_COUNT):
        expected = len(chains[index])
        traced, inversions, problem = netlist.trace(index)
        parity = (len(traced) + inversions) % 2 if problem is None else expected % 2
        stream = streams[index]
        first = next((cycle + 1 for cycle, bit in enumerate(stream) if bit in "01"), None)
        delay, polarity = measure(stream, sequences[index])
        faults = []
        if problem:
            faults.append(f"netlist trace: {problem}")
        elif traced != chains[index]:
            faults.append("the chain file differs from the netlist's order")
        if delay != expected:
            faults.append(f"pattern not found after {expected} shifts" if delay is None
                          else f"pattern out after {delay} shifts, {expected} expected")
        elif polarity != parity:
            faults.append(f"polarity {'inverted' if polarity else 'true'}, {'inverted' if parity else 'true'} expected")
        if faults:
            failed.add(index)
        polarity_text = "-" if polarity is None else "inverted" if polarity else "true"
        say(f"{index:5d}  {clocks[index]:9s} {expected:5d}  {len(traced):6d}  {inversions:9d}  "
            f"{first if first else '-':>11}  {delay if delay else '-':>8}  {polarity_text:8s}  "
            f"{'pass' if not faults else 'FAIL ' + '; '.join(faults)}")
    return failed


def judge_macros(netlist, macro_clocks):
    """Every macro must see one clean clock pulse at every shift edge."""
    failed = set()
    macros = sorted(name for name, master in netlist.masters.items() if MACRO_MASTER.match(master))
    if sorted(macro_clocks) != macros:
        raise ValueError(f"the testbench watches {sorted(macro_clocks)}, the netlist has {macros}")
    say("macro                                         cycles  one pulse  none  more  unknown  result")
    for name in macros:
        cycles = macro_clocks[name]
        single = sum(1 for pulses, unknown in cycles if pulses == 1 and not unknown)
        none = sum(1 for pulses, _ in cycles if pulses == 0)
        more = sum(1 for pulses, _ in cycles if pulses > 1)
        unknown = sum(1 for _, flag in cycles if flag)
        first = next((number for number, (pulses, flag) in enumerate(cycles, 1) if pulses != 1 or flag), None)
        if first is not None:
            failed.add(name)
        say(f"{name:45s} {len(cycles):6d}  {single:9d}  {none:4d}  {more:4d}  {unknown:7d}  "
            f"{'pass' if first is None else f'FAIL from shift cycle {first}'}")
    return failed


def judge_spares(netlist_path, chains_path, listed, prefix):
    """Faults of the used spares' list against the netlist, a listed flop in no chain among them."""
    masters, nets = used_spares.from_verilog(Path(netlist_path).read_text())
    used, faults = used_spares.judge(listed, masters, nets, prefix, Path(netlist_path).name, speak=say)
    chained = {flop for flops in read_chains(chains_path)[0].values() for flop in flops}
    outside = [name for name in used_spares.flops(listed) if name not in chained]
    faults = faults + [f"used spare flop {name} is in no chain" for name in outside]
    for fault in faults:
        say(f"FAIL {fault}")
    return faults


def spares_selftest(netlist_path, chains_path, listed, prefix):
    """The given list must match the netlist, and a list that also names an unused spare flop or
    leaves out a listed spare must not. Gives whether every case came out as expected."""
    masters, nets = used_spares.from_verilog(Path(netlist_path).read_text())
    used = used_spares.find_used(masters, nets, prefix)
    idle = sorted(name for name, master in masters.items() if name.startswith(prefix) and name not in used
                  and SCAN_FLOP.match(master))
    if not idle:
        raise ValueError(f"{netlist_path} has no unused spare flop")
    extra = {"master": masters[idle[0]], "island": used_spares.island_of(idle[0], prefix), "use": "not in use", "line": 0}
    cases = [("the given list", listed, False), (f"a list that also names the unused {idle[0]}", {**listed, idle[0]: extra}, True)]
    if listed:
        first = sorted(listed)[0]
        cases.append((f"a list without {first}", {name: entry for name, entry in listed.items() if name != first}, True))
    caught = True
    for label, case, bad in cases:
        say(f"self-test, used spares: {label}")
        faults = judge_spares(netlist_path, chains_path, case, prefix)
        fine = bool(faults) == bad
        say(f"self-test, used spares: {label}: {len(faults)} faults, {'as expected' if fine else 'NOT as expected'}")
        caught &= fine
    return caught


def run_check(netlist_path, chains_path, work, args, selftest=False):
    work.mkdir(parents=True, exist_ok=True)
    say(f"chains from {chains_path}")
    chains, clocks = read_chains(chains_path)
    say(f"reading {netlist_path}")
    netlist = Netlist(netlist_path)
    # Break chain 3 in the netlist and shorten chain 7 in the listing
    # and tie one macro clock gate's test enable low where the netlist has the gates
    gated = None
    if selftest:
        broken = work / "netlist_broken.v"
        text = break_chain(netlist, chains)
        opened = open_gate_in_shift(text, SELFTEST_MACRO)
        if opened is None:
            say(f"self-test: {SELFTEST_MACRO} has no clock gate in this netlist, so no macro clock fault is made")
        else:
            text = opened
            gated = SELFTEST_MACRO
        broken.write_text(text)
        dropped = chains[SELFTEST_SHORTENED].pop()
        say(f"self-test: {dropped} dropped from chain {SELFTEST_SHORTENED} in the chain list")
        netlist_path = broken
        netlist = Netlist(broken)
    lengths = [len(flops) for flops in chains.values()]
    say(f"{CHAIN_COUNT} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all")
    sequences = patterns(chains, args.pattern_bits, args.seed)
    cycles = max(lengths) + args.pattern_bits + 2
    macro_count = sum(1 for master in netlist.masters.values() if MACRO_MASTER.match(master))
    streams, macro_clocks = simulate(netlist_path, sequences, cycles, work, args.timeout, macro_count)
    failed = judge(chains, clocks, netlist, streams, sequences)
    failed_macros = judge_macros(netlist, macro_clocks)
    return failed, failed_macros, gated


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", default=str(ROOT / "build" / "flow" / "placed.v"))
    parser.add_argument("--chains", default=str(ROOT / "build" / "flow" / "reports" / "scan_chains.txt"),
                        help="chain order as the flow writes it, one 'chain clock instance' line per flop")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "scan"))
    parser.add_argument("--pattern-bits", type=int, default=128)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--selftest", action="store_true",
                        help="break one chain and tie one macro clock gate's test enable low in a copy of the netlist, "
                        "and shorten another chain in the chain list; all three must fail")
    parser.add_argument("--used-spares", help="spares that a metal-only change put to use, one "
                        "'instance master island use' line each")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
    args = parser.parse_args()

    work = Path(args.work).resolve() / ("selftest" if args.selftest else "netlist")
    try:
        listed = used_spares.read_list(args.used_spares, args.spare_prefix)
        if args.selftest:
            spares_caught = spares_selftest(Path(args.netlist).resolve(), Path(args.chains).resolve(), listed,
                                            args.spare_prefix)
            failed, failed_macros, gated = run_check(Path(args.netlist).resolve(), Path(args.chains).resolve(), work,
                                                     args, selftest=True)
            expected = {SELFTEST_BROKEN, SELFTEST_SHORTENED}
            expected_macros = {gated} if gated else set()
            print(f"SCAN FAIL (bad input, chains {sorted(failed)} and macros {sorted(failed_macros)} failed)")
            caught = failed == expected and failed_macros == expected_macros and spares_caught
            if caught:
                print("SELFTEST PASS: the broken and the shortened chain fail" +
                      (f", {gated} misses its shift pulses" if gated else "") + ", the others pass")
            else:
                print(f"SELFTEST FAIL: chains {sorted(failed)} and macros {sorted(failed_macros)} failed, "
                      f"{sorted(expected)} and {sorted(expected_macros)} expected"
                      + ("" if spares_caught else ", and a list of used spares came out wrong"))
            return 0 if caught else 1
        spare_faults = judge_spares(Path(args.netlist).resolve(), Path(args.chains).resolve(), listed, args.spare_prefix)
        failed, failed_macros, _ = run_check(Path(args.netlist).resolve(), Path(args.chains).resolve(), work, args)
    except (OSError, RuntimeError, ValueError, KeyError, AttributeError, subprocess.TimeoutExpired) as error:
        say(f"cannot run: {type(error).__name__}: {error}")
        print("SCAN FAIL")
        if args.selftest:
            print("SELFTEST FAIL: the check did not run, which catches nothing")
        return 1
    if failed or failed_macros or spare_faults:
        print(f"SCAN FAIL (chains {sorted(failed)}, macro clocks {sorted(failed_macros)}, "
              f"{len(spare_faults)} faults of the used spares)")
        return 1
    print("SCAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
