#!/usr/bin/env python3
# Bank pair channel registers

import argparse
import re
import sys
import tempfile
from pathlib import Path

import flow_settings

MACRO_NAME = re.compile(r"^(?P<scope>.*?)u_frame_(?P<frame>[ab])\.u_macro$")
TOLERANCE = 1e-3
CLOCK_PIN = "clk"
LISTED = 5


def say(text):
    print(f"channel registers: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


def read_channel_cells(path):
    """Names of the cells bound to a pair's channel, from the floorplan settings."""
    cells = flow_settings.require(flow_settings.read_file(path), ["channel_cells"], path)["channel_cells"].split()
    if not cells:
        raise ValueError(f"{path} sets no channel_cells")
    return cells


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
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
                masters[name]["pins"][pin] = []
            elif fields[0] == "RECT" and pin is not None:
                masters[name]["pins"][pin].append(tuple(float(value) for value in fields[1:5]))
            elif fields[0] == "END" and len(fields) > 1:
                if fields[1] == pin:
                    pin = None
                elif fields[1] == name:
                    name = None
    if not masters:
        raise ValueError("the LEF files hold no macros")
    return masters


def statements(lines):
    """Statements of a DEF section, each joined onto one line."""
    pending = []
    for line in lines:
        pending.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(pending)
            pending = []
    if pending:
        raise ValueError("a DEF statement has no closing semicolon")


def read_def(path):
    """Components, pins, net connections, regions and groups of a DEF file."""
    design = {"units": None, "components": {}, "pins": {}, "nets": {}, "regions": {}, "groups": {}}
    sections = {}
    section = None
    connecting = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = float(stripped.split()[3])
                elif stripped.split(" ")[0] in ("COMPONENTS", "PINS", "NETS", "REGIONS", "GROUPS"):
                    section = stripped.split(" ")[0]
                    sections[section] = []
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            if section != "NETS":
                sections[section].append(stripped)
                continue

            # Keep a net's connections, which come before its attributes and wiring
            if stripped.startswith("- "):
                sections[section].append(stripped)
                connecting = True
            elif connecting:
                sections[section][-1] += " " + stripped
            if connecting and ("+" in stripped or stripped.endswith(";")):
                sections[section][-1] = sections[section][-1].split(" +")[0].rstrip(" ;")
                connecting = False
    if section is not None:
        raise ValueError(f"{path}: section {section} has no end")
    if design["units"] is None or "COMPONENTS" not in sections:
        raise ValueError(f"{path} has no units or no COMPONENTS section")
    units = design["units"]

    for text in statements(sections["COMPONENTS"]):
        fields = text.split()
        placed = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
        design["components"][plain(fields[1])] = {
            "master": fields[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) / units if placed else None,
            "y": int(placed.group(3)) / units if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    for text in statements(sections.get("PINS", [])):
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
        if placed:
            design["pins"][plain(text.split()[1])] = (int(placed.group(1)) / units, int(placed.group(2)) / units)
    for text in sections.get("NETS", []):
        name = text.split()[1]
        connections = re.findall(r"\( (\S+) (\S+) \)", text)
        design["nets"][plain(name)] = [(plain(owner), plain(pin)) for owner, pin in connections]
    for text in statements(sections.get("REGIONS", [])):
        points = [int(value) / units for value in re.findall(r"-?\d+", text.split("+")[0].split(None, 2)[2])]
        kind = re.search(r"\+ TYPE (\S+)", text)
        design["regions"][plain(text.split()[1])] = {
            "boxes": [tuple(points[index:index + 4]) for index in range(0, len(points) - 3, 4)],
            "type": kind.group(1) if kind else "",
        }
    for text in statements(sections.get("GROUPS", [])):
        head = text.split("+")[0].rstrip(" ;").split()
        region = re.search(r"\+ REGION (\S+)", text)
        design["groups"][plain(head[1])] = {"members": [plain(member) for member in head[2:]],
                                            "region": plain(region.group(1)) if region else None}
    return design


def cell_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_point(component, master, pin):
    """Center of a pin's first shape on a placed cell."""
    if not master["pins"].get(pin):
        raise ValueError(f"{component['master']} has no pin {pin} with a shape")
    x0, y0, x1, y1 = master["pins"][pin][0]
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    width, height = master["size"]
    flips = {"N": (x, y), "FN": (width - x, y), "S": (width - x, height - y), "FS": (x, height - y)}
    if component["orient"] not in flips:
        raise ValueError(f"orientation {component['orient']} of {component['master']} is not handled")
    x, y = flips[component["orient"]]
    return (component["x"] + x, component["y"] + y)


def inside(box, bound):
    return (box[0] >= bound[0] - TOLERANCE and box[1] >= bound[1] - TOLERANCE
            and box[2] <= bound[2] + TOLERANCE and box[3] <= bound[3] + TOLERANCE)


def find_pairs(design, masters):
    """Bank pairs by their macro names, each with the channel between its two facing macros."""
    frames = {}
    for name, component in design["components"].items():
        match = MACRO_NAME.match(name)
        if not match or not masters.get(component["master"], {}).get("class", "").startswith("BLOCK"):
            continue
        if component["x"] is None:
            raise ValueError(f"macro {name} is not placed")
        frames.setdefault(match.group("scope"), {})[match.group("frame")] = cell_box(component, masters)
    pairs = []
    for scope, boxes in sorted(frames.items()):
        if sorted(boxes) != ["a", "b"]:
            raise ValueError(f"pair {scope} has the macros {sorted(boxes)}, not a and b")
        index = re.findall(r"\[(\d+)\]", scope)
        west, east = sorted(boxes.values())
        channel = (west[2], max(west[1], east[1]), east[0], min(west[3], east[3]))
        if channel[2] - channel[0] <= 0 or channel[3] - channel[1] <= 0:
            raise ValueError(f"the macros of pair {scope} leave no channel between them")
        pairs.append({"index": int(index[-1]) if index else len(pairs), "scope": scope, "west": west, "east": east,
                      "channel": channel})
    if not pairs:
        raise ValueError("no bank pair macros found")
    return sorted(pairs, key=lambda pair: pair["west"][0])


def pair_cells(design, pair, names):
    """Cells of the pair that stand for the listed registers and clock gates."""
    found = {}
    for name in design["components"]:
        if not name.startswith(pair["scope"]):
            continue
        rest = name[len(pair["scope"]):]
        for base in names:
            if rest == base or (rest.startswith(base) and rest[len(base)] in "[$."):
                found[name] = base
                break
    return found


def judge_pairs(design, masters, names):
    """Cells of each pair and those of them whose center lies outside the channel, with how far."""
    results = []
    for pair in find_pairs(design, masters):
        cells = pair_cells(design, pair, names)
        channel = pair["channel"]
        outside = []
        for name, base in sorted(cells.items()):
            component = design["components"][name]
            if component["x"] is None:
                outside.append((name, base, None))
                continue
            box = cell_box(component, masters)
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            dx = max(channel[0] - x, 0.0, x - channel[2])
            dy = max(channel[1] - y, 0.0, y - channel[3])
            if dx > TOLERANCE or dy > TOLERANCE:
                outside.append((name, base, (dx * dx + dy * dy) ** 0.5))
        results.append({"pair": pair, "cells": cells, "outside": outside})
    return results


def clock_gates(design, masters, pair, clock_pin):
    """Each macro's clock gate in the pair, with its distance from the macro's clock pin
    (Manhattan, from the gate's center), or None where the macro has no gate."""
    gates = []
    for frame in ("a", "b"):
        macro = f"{pair['scope']}u_frame_{frame}.u_macro"
        component = design["components"][macro]
        pin = pin_point(component, masters[component["master"]], clock_pin)
        prefix = macro[:-len("u_macro")] + "u_clock_gate."
        found = [name for name in design["components"] if name.startswith(prefix)]
        if not found:
            gates.append((macro, None, None))
            continue
        for name in found:
            gate = design["components"][name]
            if gate["x"] is None:
                gates.append((macro, name, None))
                continue
            box = cell_box(gate, masters)
            distance = abs((box[0] + box[2]) / 2 - pin[0]) + abs((box[1] + box[3]) / 2 - pin[1])
            gates.append((macro, name, distance))
    return gates


def crossing_nets(design, masters, pairs, names):
    """Nets with pins on both sides of each boundary where two pairs stand back to back, within the
    height of the macros there. A pin counts at its cell's center, or at its port."""
    boundaries = []
    for west, east in zip(pairs, pairs[1:]):
        if abs(east["west"][0] - west["east"][2]) <= TOLERANCE:
            low = min(west["east"][1], east["west"][1])
            high = max(west["east"][3], east["west"][3])
            boundaries.append((west, east, west["east"][2], low, high))
    centers = {}
    for name, component in design["components"].items():
        if component["x"] is not None and component["master"] in masters:
            box = cell_box(component, masters)
            centers[name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    results = []
    for west, east, x, low, high in boundaries:
        bound = {name: (base, pair["index"]) for pair in (west, east)
                 for name, base in pair_cells(design, pair, names).items()}
        crossing = []
        for net, connections in design["nets"].items():
            sides = set()
            for owner, pin in connections:
                point = design["pins"].get(pin) if owner == "PIN" else centers.get(owner)
                if point is None or not low - TOLERANCE <= point[1] <= high + TOLERANCE:
                    continue
                sides.add("west" if point[0] < x else "east")
            if len(sides) == 2:
                reached = {}
                for owner, _ in connections:
                    if owner in bound:
                        reached.setdefault(bound[owner][0], set()).add(str(bound[owner][1]))
                crossing.append((net, ", ".join(f"{base} of pair{'s' if len(indexes) > 1 else ''} {' and '.join(sorted(indexes))}"
                                                for base, indexes in sorted(reached.items()))))
        results.append({"west": west, "east": east, "x": x, "nets": crossing})
    return results


def report(design, masters, names, max_crossing=None, clock_pin=CLOCK_PIN):
    passed = True
    results = judge_pairs(design, masters, names)
    for result in results:
        pair = result["pair"]
        channel = pair["channel"]
        outside = result["outside"]
        say(f"pair {pair['index']}: channel x {channel[0]:.3f} to {channel[2]:.3f}, y {channel[1]:.3f} to "
            f"{channel[3]:.3f} um, {len(result['cells'])} cells, {len(outside)} outside")
        if not result["cells"]:
            say(f"pair {pair['index']}: none of the cells {names} found under {pair['scope']}")
            passed = False
        if outside:
            passed = False
            by_base = {}
            for _, base, _ in outside:
                by_base[base] = by_base.get(base, 0) + 1
            say(f"pair {pair['index']}: outside by register: "
                + ", ".join(f"{base} {count}" for base, count in sorted(by_base.items())))
            distances = [distance for _, _, distance in outside if distance is not None]
            unplaced = len(outside) - len(distances)
            if distances:
                say(f"pair {pair['index']}: farthest {max(distances):.1f} um from the channel, mean "
                    f"{sum(distances) / len(distances):.1f} um" + (f", {unplaced} unplaced" if unplaced else ""))
            for name, _, distance in sorted(outside, key=lambda item: -(item[2] if item[2] is not None else 1e9))[:LISTED]:
                say(f"    {name} " + ("unplaced" if distance is None else f"{distance:.1f} um out"))
    pairs = [result["pair"] for result in results]
    for pair in pairs:
        for macro, gate, distance in clock_gates(design, masters, pair, clock_pin):
            if gate is None:
                say(f"pair {pair['index']}: {macro} has no clock gate")
            else:
                say(f"pair {pair['index']}: {gate} " + ("unplaced" if distance is None else
                                                          f"{distance:.1f} um from the clock pin of its macro"))
    crossings = crossing_nets(design, masters, pairs, names)
    if not crossings:
        say("no two pairs stand back to back")
    for crossing in crossings:
        nets = crossing["nets"]
        kinds = {}
        for _, cells in nets:
            kinds[cells] = kinds.get(cells, 0) + 1
        say(f"pairs {crossing['west']['index']}|{crossing['east']['index']} back to back at x {crossing['x']:.3f} um: "
            f"{len(nets)} nets cross, {len(nets) - kinds.get('', 0)} of them on a channel cell of the two pairs")
        for cells, count in sorted(kinds.items(), key=lambda item: -item[1])[:LISTED]:
            say(f"    {count:4d} nets on {cells or 'no channel cell'}")
        if max_crossing is not None and len(nets) > max_crossing:
            say(f"more than {max_crossing} nets cross")
            passed = False
    outside = sum(len(result["outside"]) for result in results)
    cells = sum(len(result["cells"]) for result in results)
    say(f"{outside} of {cells} channel cells outside their channel, "
        f"{sum(len(crossing['nets']) for crossing in crossings)} nets across back-to-back pairs")
    return passed


def run(def_path, lef_paths, names, max_crossing=None):
    say(f"reading {def_path}")
    masters = read_lef(lef_paths)
    design = read_def(def_path)
    unknown = {component["master"] for component in design["components"].values()} - set(masters)
    if unknown:
        raise ValueError(f"no LEF for {sorted(unknown)[:LISTED]}")
    return report(design, masters, names, max_crossing)


# Small layout for the self-test: three pairs of 10 x 20 um macros with 4 um channels, pairs 1 and
# 2 back to back, and one register and clock gate in each channel
SELFTEST_LEF = """MACRO RAM
  CLASS BLOCK ;
  SIZE 10 BY 20 ;
  PIN clk
    PORT
      LAYER M4 ;
        RECT 0 19 0.1 19.1 ;
    END
  END clk
END RAM
MACRO FLOP
  CLASS CORE ;
  SIZE 1 BY 0.5 ;
END FLOP
"""
SELFTEST_NAMES = ["data", "u_frame_a.u_clock_gate"]


def selftest_def(moves=(), drop=()):
    macros = {0: (0, 14), 1: (30, 44), 2: (54, 68)}
    components = []
    for pair, (west, east) in macros.items():
        components.append((f"p\\[{pair}\\].u_frame_a.u_macro", "RAM", west, 0, "FIXED", "FN"))
        components.append((f"p\\[{pair}\\].u_frame_b.u_macro", "RAM", east, 0, "FIXED", "N"))
        components.append((f"p\\[{pair}\\].data\\[0\\]$_DFF_P_", "FLOP", west + 11, 5, "PLACED", "N"))
        components.append((f"p\\[{pair}\\].u_frame_a.u_clock_gate.u_cell", "FLOP", west + 10.5, 18, "PLACED", "N"))
    components = [(name, master, *moves_of(name, moves, x, y), status, orient)
                  for name, master, x, y, status, orient in components if not any(part in name for part in drop)]
    lines = ["VERSION 5.8 ;", "DESIGN selftest ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"COMPONENTS {len(components)} ;"]
    for name, master, x, y, status, orient in components:
        lines.append(f"    - {name} {master} + {status} ( {int(x * 1000)} {int(y * 1000)} ) {orient} ;")
    lines += ["END COMPONENTS", "NETS 2 ;",
              "    - across ( p\\[1\\].data\\[0\\]$_DFF_P_ Q )",
              "      ( p\\[2\\].u_frame_a.u_clock_gate.u_cell ENA ) + USE SIGNAL ;",
              "    - below ( p\\[1\\].u_frame_a.u_clock_gate.u_cell GCLK ) ( PIN out ) + USE SIGNAL ;",
              "END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def moves_of(name, moves, x, y):
    for part, place in moves:
        if part in name:
            return place
    return (x, y)


def selftest():
    with tempfile.TemporaryDirectory(prefix="channel_registers_") as name:
        folder = Path(name)
        lef = folder / "selftest.lef"
        lef.write_text(SELFTEST_LEF)
        cases = [
            ("a register under its neighbouring macro", selftest_def(moves=[("p\\[0\\].data", (5, 5))]), None),
            ("a clock gate below its channel", selftest_def(moves=[("p\\[2\\].u_frame_a.u_clock", (45, -3))]), None),
            ("a pair without its registers", selftest_def(drop=["p\\[1\\].data", "p\\[1\\].u_frame_a.u_clock"]), None),
            ("a pair with one macro", selftest_def(drop=["p\\[2\\].u_frame_b"]), None),
            ("a net across pairs 1 and 2 over the limit", selftest_def(), 0),
            ("a missing layout", None, None),
        ]

        # Check the good layout, which must pass with one net across pairs 1|2
        good = folder / "good.def"
        good.write_text(selftest_def())
        try:
            masters = read_lef([lef])
            design = read_def(good)
            passed = report(design, masters, SELFTEST_NAMES, max_crossing=1)
            crossing = crossing_nets(design, masters, find_pairs(design, masters), SELFTEST_NAMES)
            passed &= len(crossing) == 1 and [net for net, _ in crossing[0]["nets"]] == ["across"]
        except (OSError, ValueError) as error:
            say(f"cannot run: {error}")
            passed = False
        print(f"CHANNEL REGISTERS {'PASS' if passed else 'FAIL'} (good layout)")
        caught = passed

        # Check the bad inputs, each of which must fail
        for index, (label, text, max_crossing) in enumerate(cases):
            path = folder / "missing.def"
            if text is not None:
                path = folder / f"bad_{index}.def"
                path.write_text(text)
            try:
                passed = run(path, [lef], SELFTEST_NAMES, max_crossing)
            except (OSError, ValueError) as error:
                say(f"cannot run: {error}")
                passed = False
            print(f"CHANNEL REGISTERS {'PASS' if passed else 'FAIL'} (bad input: {label})")
            caught &= not passed
    print("SELFTEST PASS: the good layout passes and every bad input fails" if caught
          else "SELFTEST FAIL: a bad input passed or the good layout failed")
    return 0 if caught else 1


def main():
    parser = argparse.ArgumentParser(description="Channel registers of each bank pair placed outside their channel, "
                                                 "and the nets across pairs that stand back to back")
    parser.add_argument("--def", dest="layout", help="placed or final DEF")
    parser.add_argument("--lef", nargs="+", help="LEF of the macros and cells")
    parser.add_argument("--settings", help="floorplan settings of the part, which list channel_cells")
    parser.add_argument("--max-crossing", type=int, help="fail over this many nets across back-to-back pairs")
    parser.add_argument("--selftest", action="store_true", help="run built-in bad inputs, which must fail")
    args = parser.parse_args()

    if args.selftest:
        return selftest()
    if not args.layout or not args.lef or not args.settings:
        parser.error("--def, --lef and --settings are required")
    try:
        passed = run(args.layout, args.lef, read_channel_cells(args.settings), args.max_crossing)
    except (OSError, ValueError, KeyError, IndexError) as error:
        say(f"cannot run: {error}")
        passed = False
    print("CHANNEL REGISTERS PASS" if passed else "CHANNEL REGISTERS FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
