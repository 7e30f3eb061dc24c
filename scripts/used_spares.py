#!/usr/bin/env python3
# Spares put to use by a metal-only change

import re
from pathlib import Path

# Output pins of the kit cells that the islands hold; every other signal pin is an input
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "L", "H"}
SUPPLY_PINS = {"VDD", "VSS"}
TIE = re.compile(r"^TIE")
FLOP = re.compile(r"^(ASYNC_DFF|DFF|SDF)")


def say(text):
    print(f"used spares: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


def island_of(name, prefix):
    return name[len(prefix):].split("_")[0]


def read_list(path, prefix):
    """The listed spares as name: master, island, use and line. An empty path lists none."""
    listed = {}
    if not path:
        return listed
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split(None, 3)
        if len(fields) < 4:
            raise ValueError(f"{path} line {number} is not 'instance master island use': {line!r}")
        name, master, island, use = fields
        if not name.startswith(prefix):
            raise ValueError(f"{path} line {number}: {name} does not carry the spare prefix {prefix}")
        if island_of(name, prefix) != island:
            raise ValueError(f"{path} line {number}: {name} stands in island {island_of(name, prefix)}, not {island}")
        if name in listed:
            raise ValueError(f"{path} line {number}: {name} is listed twice")
        listed[name] = {"master": master, "island": island, "use": use, "line": number}
    return listed


def from_def(path):
    """Masters and the connections of the nets that touch a spare, from a DEF."""
    masters = {}
    nets = {}
    section = None
    pending = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                word = stripped.split(" ")[0]
                if word in ("COMPONENTS", "NETS"):
                    section = word
                continue
            if stripped.startswith("END " + section):
                section = None
                pending = []
                continue
            if section == "COMPONENTS":
                fields = stripped.split()
                if fields[:1] == ["-"] and len(fields) > 2:
                    masters[plain(fields[1])] = fields[2]
                continue

            # Keep a net's connections, which come before its attributes and wiring
            if stripped.startswith("- "):
                pending = [stripped]
            elif pending:
                pending.append(stripped)
            if pending and ("+" in stripped or stripped.endswith(";")):
                text = " ".join(pending).split(" +")[0].rstrip(" ;")
                pending = []
                nets[plain(text.split()[1])] = [(plain(owner), plain(pin)) for owner, pin in
                                                 re.findall(r"\( (\S+) (\S+) \)", text)]
    if not masters:
        raise ValueError(f"{path} has no components")
    return masters, nets


def from_verilog(text):
    """Masters and net connections of a flat netlist. Ports and assigns count as connections."""
    body = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    instance = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]+)?\s*\)")
    masters = {}
    nets = {}
    for statement in body.split(";"):
        statement = statement.strip()
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            for name in re.sub(r"\[[^\]]*\]", " ", statement[len(words[0]):]).replace(",", " ").split():
                if name not in ("wire", "reg", "logic", "signed"):
                    nets.setdefault(plain(name), []).append(("PIN", plain(name)))
            continue
        if words[0] == "assign":
            for net in re.findall(r"(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)", statement[len("assign"):]):
                nets.setdefault(plain(net).replace(" ", ""), []).append(("ASSIGN", ""))
            continue
        match = instance.match(statement)
        if not match or match.group(1) in ("module", "wire", "reg"):
            continue
        name = plain(match.group(2))
        masters[name] = match.group(1)
        for pin, net in connection.findall(match.group(3)):
            if net and net.strip():
                nets.setdefault(plain(net.strip()), []).append((name, pin))
    if not masters:
        raise ValueError("the netlist holds no instances")

    # A bus port is declared by its name alone, so its bits join the port's connections
    for name in [name for name, members in nets.items() if "[" in name]:
        base = name.split("[")[0]
        if ("PIN", base) in nets.get(base, []):
            nets[name].append(("PIN", base))
    return masters, nets


def find_used(masters, nets, prefix):
    """The spares, ties included, that are put to use, each with the pins that show it."""
    pins = {}
    for net, members in nets.items():
        for owner, pin in members:
            if owner.startswith(prefix):
                pins.setdefault(owner, {})[pin] = net
    drivers = {}
    for net, members in nets.items():
        for owner, pin in members:
            if owner in masters and pin in OUTPUT_PINS:
                drivers.setdefault(net, []).append(owner)

    used = {}
    for name, master in masters.items():
        if not name.startswith(prefix):
            continue
        island = island_of(name, prefix)
        own = f"{prefix}{island}_"
        signs = []
        connected = pins.get(name, {})
        if TIE.match(master):
            # A tie is in use once its output reaches a cell other than a spare of its island
            for pin, net in connected.items():
                outside = [owner for owner, other in nets.get(net, []) if owner != name and not owner.startswith(own)]
                if outside:
                    signs.append(f"{pin} reaches {outside[0]}")
        else:
            for pin, net in sorted(connected.items()):
                if pin in SUPPLY_PINS:
                    continue
                if pin in OUTPUT_PINS:
                    if any(member != (name, pin) for member in nets.get(net, [])):
                        signs.append(f"{pin} drives {net}")
                    continue
                sources = drivers.get(net, [])
                if len(sources) != 1 or not sources[0].startswith(own) or not TIE.match(masters.get(sources[0], "")):
                    signs.append(f"{pin} on {net}")
        if signs:
            used[name] = signs
    return used


def compare(listed, used, masters, prefix):
    """Faults of the list against the layout: a listed spare that is missing, of another master or
    not in use, and a spare in use that is not listed."""
    faults = []
    for name, entry in sorted(listed.items()):
        if name not in masters:
            faults.append(f"{name} is listed as used and the layout has no such cell")
        elif masters[name] != entry["master"]:
            faults.append(f"{name} is listed as {entry['master']} and the layout has {masters[name]}")
        elif name not in used:
            faults.append(f"{name} is listed as used and every pin is as the island left it")
    for name, signs in sorted(used.items()):
        if name not in listed:
            faults.append(f"{name} is in use and not listed ({', '.join(signs[:3])})")
    return faults


def judge(listed, masters, nets, prefix, label, speak=say):
    """Name the used spares and give the faults of the list against them, which the caller prints."""
    used = find_used(masters, nets, prefix)
    spares = sum(1 for name in masters if name.startswith(prefix))
    speak(f"{len(used)} of {spares} spare and tie cells in use in {label}, {len(listed)} listed")
    for name in sorted(used):
        speak(f"  {name} {masters[name]}: {', '.join(used[name][:4])}"
              f"{' (listed: ' + listed[name]['use'] + ')' if name in listed else ''}")
    return used, compare(listed, used, masters, prefix)


def flops(listed):
    return sorted(name for name, entry in listed.items() if FLOP.match(entry["master"]))
