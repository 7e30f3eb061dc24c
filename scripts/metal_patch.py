#!/usr/bin/env python3
# Patch of a metal-only change

import argparse
import json
import re
import sys
import tempfile
from pathlib import Path

import channel_registers
from check_floorplan import read_lef

# Verbs that would change the base layers, each refused with the reason
CELL_VERBS = {
    "add": "add a cell", "create": "add a cell", "insert": "add a cell", "insert_buffer": "add a cell",
    "remove": "remove a cell", "delete": "remove a cell", "destroy": "remove a cell",
    "move": "move a cell", "place": "move a cell", "flip": "move a cell", "orient": "move a cell",
    "size": "resize a cell", "resize": "resize a cell", "swap": "resize a cell", "swap_master": "resize a cell",
}


class PatchError(Exception):
    pass


def say(text):
    print(f"metal patch: {text}", flush=True)


def read_ports(path):
    """Direction of every port of a DEF file."""
    ports = {}
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                inside = stripped.startswith("PINS ")
                continue
            if stripped.startswith("END PINS"):
                break
            statement += " " + stripped
            if stripped.endswith(";"):
                name = re.match(r"\s*-\s+(\S+)", statement)
                direction = re.search(r"\+ DIRECTION (\S+)", statement)
                if name:
                    ports[channel_registers.plain(name.group(1))] = direction.group(1) if direction else "INPUT"
                statement = ""
    return ports


def read_layout(def_path, lef_paths):
    design = channel_registers.read_def(def_path)
    design["ports"] = read_ports(def_path)
    masters = read_lef(lef_paths)
    missing = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if missing:
        raise PatchError(f"no LEF for the masters {' '.join(missing[:5])}")
    return design, masters


def parse(text):
    """Edits of a patch: ('net', name, kind), ('disconnect', cell, pin) and ('connect', cell, pin, net),
    each with its line number."""
    edits = []
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        verb = words[0].lower()
        if verb in CELL_VERBS:
            raise PatchError(f"line {number}: '{words[0]}' would {CELL_VERBS[verb]}, and a metal-only change "
                             "only reconnects pins of the cells that are there")
        if verb == "net" and len(words) in (2, 3) and (len(words) == 2 or words[2] in ("signal", "clock")):
            edits.append((number, "net", words[1], words[2] if len(words) == 3 else "signal"))
        elif verb == "disconnect" and len(words) == 2 and "/" in words[1]:
            edits.append((number, "disconnect", *words[1].rsplit("/", 1)))
        elif verb == "connect" and len(words) == 3 and "/" in words[1]:
            edits.append((number, "connect", *words[1].rsplit("/", 1), words[2]))
        else:
            raise PatchError(f"line {number} is not 'net NAME [signal|clock]', 'disconnect CELL/PIN' or "
                             f"'connect CELL/PIN NET': {line.strip()}")
    if not edits:
        raise PatchError("the patch holds no edit")
    return edits


def apply(edits, design, masters):
    """Play the edits on the layout's connections, and return what they change."""
    components = design["components"]
    pin_net = {}
    nets = {}
    for net, connections in design["nets"].items():
        nets[net] = set(connections)
        for owner, pin in connections:
            pin_net[(owner, pin)] = net
    new_nets = {}
    touched_nets = set()
    touched_pins = set()
    freed_inputs = set()

    def signal_pin(number, cell, pin):
        if cell not in components:
            raise PatchError(f"line {number}: the start layout has no cell {cell}, and a metal-only change adds none")
        master = masters[components[cell]["master"]]
        if pin not in master["pins"]:
            raise PatchError(f"line {number}: {components[cell]['master']} has no pin {pin}")
        if master["pins"][pin]["use"] in ("POWER", "GROUND"):
            raise PatchError(f"line {number}: {cell}/{pin} is a supply pin")
        return master["pins"][pin]["direction"]

    for edit in edits:
        number, verb = edit[:2]
        if verb == "net":
            name = edit[2]
            if name in nets or name in components:
                raise PatchError(f"line {number}: the name {name} is taken by a net or cell of the layout")
            nets[name] = set()
            new_nets[name] = edit[3]
            touched_nets.add(name)
        elif verb == "disconnect":
            cell, pin = edit[2:4]
            direction = signal_pin(number, cell, pin)
            net = pin_net.pop((cell, pin), None)
            if net is None:
                raise PatchError(f"line {number}: {cell}/{pin} is on no net")
            nets[net].discard((cell, pin))
            touched_nets.add(net)
            touched_pins.add((cell, pin))
            if direction == "INPUT":
                freed_inputs.add((cell, pin))
        else:
            cell, pin, net = edit[2:5]
            signal_pin(number, cell, pin)
            if (cell, pin) in pin_net:
                raise PatchError(f"line {number}: {cell}/{pin} is still on {pin_net[(cell, pin)]}; disconnect it first")
            if net not in nets:
                raise PatchError(f"line {number}: no net {net} in the layout or made by the patch")
            nets[net].add((cell, pin))
            pin_net[(cell, pin)] = net
            touched_nets.add(net)
            touched_pins.add((cell, pin))
            freed_inputs.discard((cell, pin))

    # Check that every changed net keeps one driver for its loads and that no input is left floating
    faults = []
    for net in sorted(touched_nets):
        drivers, loads = [], []
        for owner, pin in nets[net]:
            if owner == "PIN":
                (drivers if design["ports"].get(pin) == "INPUT" else loads).append(pin)
                continue
            direction = masters[components[owner]["master"]]["pins"][pin]["direction"]
            (drivers if direction == "OUTPUT" else loads).append(f"{owner}/{pin}")
        if len(drivers) > 1:
            faults.append(f"net {net} has {len(drivers)} drivers: {' '.join(sorted(drivers))}")
        if loads and not drivers:
            faults.append(f"net {net} drives {' '.join(sorted(loads)[:3])} and has no driver")
    for cell, pin in sorted(freed_inputs):
        faults.append(f"input {cell}/{pin} is left on no net")
    if faults:
        raise PatchError("; ".join(faults))
    return {
        "edits": len(edits),
        "nets_new": sorted(new_nets),
        "nets_changed": sorted(touched_nets),
        "pins_changed": sorted(f"{cell}/{pin}" for cell, pin in touched_pins),
        "cells_touched": sorted({cell for cell, _ in touched_pins}),
        "new_net_kinds": new_nets,
    }


def tcl_edits(edits):
    lines = ["# Edits of the metal-only change, written by scripts/metal_patch.py", "set metal_edits {"]
    for edit in edits:
        lines.append("    {" + " ".join("{" + str(word) + "}" for word in edit[1:]) + "}")
    lines.append("}")
    return "\n".join(lines) + "\n"


def check(patch_path, def_path, lef_paths):
    path = Path(patch_path)
    if not path.is_file():
        raise PatchError(f"no patch {patch_path}")
    edits = parse(path.read_text())
    design, masters = read_layout(def_path, lef_paths)
    return edits, apply(edits, design, masters)


def selftest(def_path, lef_paths):
    design, masters = read_layout(def_path, lef_paths)
    spares = sorted(name for name in design["components"] if re.match(r"spare_.*_tie_0$", name))
    if not spares:
        say("selftest FAILED: the layout has no spare island")
        return 1
    island = spares[0][:-len("_tie_0")]
    low = next(net for net, pins in design["nets"].items() if (f"{island}_tie_0", "L") in pins)
    good = (f"net {island}_trial\n"
            f"disconnect {island}_0/A\nconnect {island}_0/A {low}\n"
            f"connect {island}_0/Y {island}_trial\n")
    cases = [
        ("good patch", good, True),
        ("empty patch", "# nothing\n", False),
        ("added cell", good + f"add {island}_extra INVx1_ASAP7_75t_R\n", False),
        ("removed cell", f"remove {island}_0\n", False),
        ("moved cell", f"move {island}_0 10 10\n", False),
        ("resized cell", f"size {island}_0 INVx2_ASAP7_75t_R\n", False),
        ("unknown cell", f"net {island}_trial\nconnect {island}_new/Y {island}_trial\n", False),
        ("floating input", f"disconnect {island}_0/A\n", False),
        ("second driver", f"connect {island}_0/Y {low}\n", False),
        ("taken name", f"net {island}_0\n", False),
        ("pin still on a net", f"connect {island}_0/A {low}\n", False),
    ]
    failures = []
    for label, text, passes in cases:
        try:
            edits = parse(text)
            apply(edits, {**design, "nets": dict(design["nets"])}, masters)
        except PatchError as error:
            if passes:
                failures.append(label)
            say(f"selftest {label}: {'FAILED' if passes else 'refused as it must be'} ({error})")
            continue
        if not passes:
            failures.append(label)
        say(f"selftest {label}: {'passed' if passes else 'FAILED, a bad patch passed'}")
    if failures:
        say(f"selftest failed: {', '.join(failures)}")
        return 1
    say(f"selftest passed: the good patch passes and {len(cases) - 1} bad patches are refused")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check a metal-only patch against the start layout and write its edits.")
    parser.add_argument("--patch")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the start layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the cells and macros")
    parser.add_argument("--tcl", help="edits for the layout stage")
    parser.add_argument("--json", help="nets and pins that the patch changes")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    if args.selftest:
        return selftest(args.def_path, args.lef)
    if not (args.patch and args.tcl and args.json):
        parser.error("--patch, --tcl and --json are needed")
    say(f"checking {args.patch} against {args.def_path}")
    try:
        edits, summary = check(args.patch, args.def_path, args.lef)
    except (PatchError, OSError, ValueError) as error:
        say(f"FAILED: {error}")
        return 1
    Path(args.tcl).parent.mkdir(parents=True, exist_ok=True)
    Path(args.tcl).write_text(tcl_edits(edits))
    summary["patch"] = str(args.patch)
    summary["start"] = str(args.def_path)
    Path(args.json).write_text(json.dumps(summary, indent=1) + "\n")
    say(f"{summary['edits']} edits: {len(summary['pins_changed'])} pins of {len(summary['cells_touched'])} cells "
        f"reconnected, {len(summary['nets_changed'])} nets changed, {len(summary['nets_new'])} of them new")
    return 0


if __name__ == "__main__":
    sys.exit(main())
