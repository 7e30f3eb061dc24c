#!/usr/bin/env python3
# Spare cell check

import argparse
import math
import re
import sys
import tempfile
from collections import Counter
from pathlib import Path

import channel_registers
import flow_settings
import used_spares
from check_floorplan import read_lef

ROOT = Path(__file__).resolve().parent.parent
LAYOUT = ROOT / "build" / "flow" / "final.def"

# Every logic cell stands within this distance of an island: from the cell's centre to the centre
# of the nearest cell of an island, spares and their ties alike, in a straight line
REACH_UM = 40.0

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE = re.compile(r"^TIE")
FLOP = re.compile(r"^(DFF|SDF)")
RVT = re.compile(r"_ASAP7_75t_R$")
KINDS = re.compile(r"^(INV|BUF|NAND2|NOR2|AOI|OAI|XOR2|XNOR2|ICG|SDF|DFF|TIE)")


class Failed(Exception):
    pass


def say(text):
    print(f"spares: {text}", flush=True)


def spare_prefix(folder):
    """The name prefix of the spare cells and their ties, from the part's settings."""
    return flow_settings.require(flow_settings.read_folder(folder), ["spare_prefix"], folder)["spare_prefix"]


def read_settings(folder):
    """The spare prefix, the mix of every island by master, the widest spread of an island and the
    narrowest gap between bank pairs that holds one, from the part's settings."""
    found = flow_settings.require(flow_settings.read_folder(folder),
                                  ["spare_prefix", "spare_mix", "spare_spread", "spare_gap_min"], folder)
    words = found["spare_mix"].split()
    if not words or len(words) % 2:
        raise ValueError(f"spare_mix is not a list of masters and counts: {found['spare_mix']!r}")
    return {"prefix": found["spare_prefix"], "mix": {words[index]: int(words[index + 1]) for index in range(0, len(words), 2)},
            "spread": float(found["spare_spread"]), "gap_min": float(found["spare_gap_min"])}


def centre(component, masters):
    box = channel_registers.cell_box(component, masters)
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def pin_nets(design):
    nets = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            nets[(owner, pin)] = net
    return nets


def sort_cells(design, masters, prefix):
    """Spare cells by island, and the logic cells, each with its centre. Macros, taps, fill,
    decaps and ties are neither."""
    islands = {}
    logic = {}
    placed = 0
    for name, component in design["components"].items():
        master = component["master"]
        if master not in masters:
            raise ValueError(f"no LEF for {master}")
        if masters[master]["class"].startswith("BLOCK") or PHYSICAL.match(master):
            continue
        placed += 1
        if component["x"] is None:
            raise ValueError(f"{name} is not placed")
        if name.startswith(prefix):
            island = name[len(prefix):].split("_")[0]
            islands.setdefault(island, {})[name] = centre(component, masters)
        elif not TIE.match(master):
            logic[name] = centre(component, masters)
    return islands, logic, placed


def check_islands(design, masters, islands, settings, used=()):
    """Mix, flavor, ties, open outputs and span of every island. Gives the faults. The listed spares
    in use keep their master and place, and their pins are free."""
    faults = []
    nets = pin_nets(design)
    components = design["components"]
    prefix = settings["prefix"]
    wanted = Counter(settings["mix"])
    say(f"{'island':10s} {'x_um':>8s} {'y_um':>8s} {'span_um':>8s} {'cells':>5s} {'used':>4s}  mix")
    for island, cells in sorted(islands.items()):
        kinds = Counter(components[name]["master"] for name in cells)
        xs = [point[0] for point in cells.values()]
        ys = [point[1] for point in cells.values()]
        span = max(max(xs) - min(xs), max(ys) - min(ys))
        listed = ", ".join(f"{KINDS.match(master).group(1) if KINDS.match(master) else master} {count}"
                           for master, count in sorted(kinds.items()))
        taken = sum(1 for name in cells if name in used)
        say(f"{island:10s} {(max(xs) + min(xs)) / 2:8.2f} {(max(ys) + min(ys)) / 2:8.2f} {span:8.2f} {len(cells):5d} "
            f"{taken:4d}  {listed}")
        missing = [f"{master} {count - kinds[master]}" for master, count in wanted.items() if kinds[master] < count]
        if missing:
            faults.append(f"island {island} lacks {', '.join(missing)} of the mix")
        if not any(TIE.match(master) for master in kinds):
            faults.append(f"island {island} has no tie cell")
        if span > settings["spread"]:
            faults.append(f"island {island} spreads over {span:.1f} um")
        for name in cells:
            master = components[name]["master"]
            if not RVT.search(master):
                faults.append(f"{name} is {master}, not RVT")
            if TIE.match(master) or name in used:
                continue

            # Every input on a tie of its own island, every output open
            for pin, shape in masters[master]["pins"].items():
                if shape["use"] in ("POWER", "GROUND"):
                    continue
                net = nets.get((name, pin))
                others = [(owner, other) for owner, other in design["nets"].get(net, []) if (owner, other) != (name, pin)]
                if shape["direction"] == "INPUT":
                    drivers = [owner for owner, other in others if owner != "PIN" and owner in components
                               and TIE.match(components[owner]["master"])]
                    if len(drivers) != 1 or not drivers[0].startswith(f"{prefix}{island}_"):
                        what = "a clock or signal net" if FLOP.match(master) and pin == "CLK" else "no tie of its island"
                        faults.append(f"{name}/{pin} is on {net or 'no net'}, {what}")
                elif others:
                    faults.append(f"{name}/{pin} drives {net}" + (", so the flop stands in a chain" if FLOP.match(master) else ""))
    return faults


def check_places(design, masters, islands, gap_min):
    """An island in each bank pair's channel and in each gap between pairs. Gives the faults."""
    faults = []
    middles = {island: ((max(p[0] for p in cells.values()) + min(p[0] for p in cells.values())) / 2,
                        (max(p[1] for p in cells.values()) + min(p[1] for p in cells.values())) / 2)
               for island, cells in islands.items()}

    def holding(box):
        return sorted(island for island, (x, y) in middles.items() if box[0] <= x <= box[2] and box[1] <= y <= box[3])

    pairs = channel_registers.find_pairs(design, masters)
    for pair in pairs:
        found = holding(pair["channel"])
        say(f"pair {pair['index']} channel: {', '.join(found) or 'no island'}")
        if not found:
            faults.append(f"no island in the channel of pair {pair['index']}")
    for west, east in zip(pairs, pairs[1:]):
        gap = (west["east"][2], max(west["east"][1], east["west"][1]), east["west"][0], min(west["east"][3], east["west"][3]))
        if gap[2] - gap[0] < gap_min:
            continue
        found = holding(gap)
        heights = ", ".join(f"{island} {100 * (middles[island][1] - gap[1]) / (gap[3] - gap[1]):.0f}% up" for island in found)
        say(f"gap between pairs {west['index']} and {east['index']}: {heights or 'no island'}")
        if not found:
            faults.append(f"no island in the gap between pairs {west['index']} and {east['index']}")
    return faults


def check_reach(logic, islands):
    """Distance from every logic cell to the nearest island cell. Gives the faults and the worst."""
    boxes = {island: (min(p[0] for p in cells.values()), min(p[1] for p in cells.values()),
                      max(p[0] for p in cells.values()), max(p[1] for p in cells.values()))
             for island, cells in islands.items()}
    worst = (0.0, None, None)
    far = []
    for name, (x, y) in logic.items():
        best = (math.inf, None)
        for island, box in boxes.items():
            bound = math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))
            if bound >= best[0]:
                continue
            distance = min(math.hypot(x - px, y - py) for px, py in islands[island].values())
            if distance < best[0]:
                best = (distance, island)
        if best[0] > worst[0]:
            worst = (best[0], name, best[1])
        if best[0] > REACH_UM:
            far.append((best[0], name))
    if worst[1] is not None:
        x, y = logic[worst[1]]
        say(f"worst distance {worst[0]:.1f} um, from {worst[1]} at ({x:.2f}, {y:.2f}) um to island {worst[2]} "
            f"(at most {REACH_UM:.0f})")
    faults = [f"{len(far)} logic cells stand more than {REACH_UM:.0f} um from every island, the farthest "
              + ", ".join(f"{name} {distance:.1f} um" for distance, name in sorted(far, reverse=True)[:3])] if far else []
    return faults


def check(layout, lef, folder, used_path=None):
    settings = read_settings(folder)
    prefix = settings["prefix"]
    masters = read_lef(lef)
    say(f"reading {layout}")
    design = channel_registers.read_def(layout)
    islands, logic, placed = sort_cells(design, masters, prefix)
    if not islands:
        raise Failed(f"no cell named {prefix}* in {layout}")
    if not logic:
        raise Failed(f"no logic cells in {layout}")
    # Hold the list of used spares to the layout
    listed = used_spares.read_list(used_path, prefix)
    say(f"used spares listed in {used_path}: {len(listed)}" if used_path else "no used spares listed")
    masters_of = {name: component["master"] for name, component in design["components"].items()}
    used, list_faults = used_spares.judge(listed, masters_of, design["nets"], prefix, layout, speak=say)
    taken = set(used) & set(listed)
    say("measure: distance from each logic cell's centre to the centre of the nearest unused cell of an island, "
        "ties included, in a straight line; logic cells are the standard cells other than unused spares, taps, "
        "fill, decaps and ties")

    # Count and area of the spares apart from the design's own
    spare_names = [name for cells in islands.values() for name in cells]
    spare_area = sum(math.prod(masters[design["components"][name]["master"]]["size"]) for name in spare_names)
    cell_area = sum(math.prod(masters[component["master"]]["size"]) for component in design["components"].values()
                    if masters[component["master"]]["class"].startswith("CORE") and not PHYSICAL.match(component["master"]))
    ties = sum(1 for name in spare_names if TIE.match(design["components"][name]["master"]))
    say(f"{len(spare_names)} spare cells ({len(spare_names) - ties} spares and {ties} ties) in {len(islands)} islands, "
        f"{100 * len(spare_names) / placed:.2f}% of {placed} placed cells")
    say(f"spare area {spare_area:.2f} um2 of {cell_area:.2f} um2 of cell area ({100 * spare_area / cell_area:.2f}%)")
    say(f"mix of every island: {', '.join(f'{master} {count}' for master, count in settings['mix'].items())}, "
        "with their ties")

    # Reach from the unused cells, with the used spares as logic
    unused = {island: {name: point for name, point in cells.items() if name not in taken}
              for island, cells in islands.items()}
    unused = {island: cells for island, cells in unused.items() if cells}
    logic.update({name: point for cells in islands.values() for name, point in cells.items()
                  if name in taken and not TIE.match(design["components"][name]["master"])})
    if taken:
        say(f"{len(taken)} used spares count as logic, and {sum(len(cells) for cells in unused.values())} unused "
            f"cells in {len(unused)} islands give the reach")

    faults = list_faults + check_islands(design, masters, islands, settings, taken)
    faults += check_places(design, masters, islands, settings["gap_min"])
    faults += check_reach(logic, unused)
    for fault in faults[:20]:
        say(f"FAIL {fault}")
    if len(faults) > 20:
        say(f"and {len(faults) - 20} faults more")
    return not faults


def without(text, names, nets=()):
    """DEF text without the given components and their connections, and without the given nets."""
    lines = []
    dropping = False
    pattern = re.compile(r"\(\s*(" + "|".join(re.escape(name) for name in names) + r")\s+\S+\s*\)")
    for line in text.split("\n"):
        fields = line.split()
        if fields[:1] == ["-"] and len(fields) > 1:
            dropping = fields[1] in names or fields[1] in nets
        if not dropping:
            lines.append(pattern.sub("", line) if names else line)
        if dropping and line.rstrip().endswith(";"):
            dropping = False
    return "\n".join(lines)


def clocked(text, flop, clock_net):
    """DEF text in which a flop's clock pin leaves its tie net for a clock net."""
    text = re.sub(r"\(\s*" + re.escape(flop) + r"\s+CLK\s*\)", "", text)
    head = re.compile(r"^(\s*- " + re.escape(clock_net) + r")(\s|$)", flags=re.M)
    if not head.search(text):
        raise ValueError(f"no net {clock_net} to join")
    return head.sub(lambda match: f"{match.group(1)} ( {flop} CLK ){match.group(2)}", text, count=1)


def selftest(layout, lef, settings, used_path=None):
    prefix = read_settings(settings)["prefix"]
    masters = read_lef(lef)
    text = Path(layout).read_text()
    design = channel_registers.read_def(layout)
    islands, _, _ = sort_cells(design, masters, prefix)

    # Pick the gap island, an island's XOR gate and a spare flop, with a clock net of the design
    gaps = [island for island in islands if island.startswith("gap")]
    if not gaps:
        raise ValueError(f"{layout} has no gap island to drop")
    island = sorted(islands)[0]
    xor = [name for name in islands[island] if design["components"][name]["master"].startswith("XOR2")]
    listed = used_spares.read_list(used_path, prefix)
    flop = sorted(name for cells in islands.values() for name in cells
                  if FLOP.match(design["components"][name]["master"]) and name not in listed)
    clock_net = next(net for net, connections in design["nets"].items()
                     if any(pin == "CLK" and owner in design["components"] and not owner.startswith(prefix)
                            and FLOP.match(design["components"][owner]["master"]) for owner, pin in connections))
    if not xor or not flop:
        raise ValueError(f"island {island} has no XOR2 or no island has a flop")
    raw = {name.replace("\\", ""): name for name in re.findall(r"^\s*- (\S+)", text, flags=re.M)}
    gap_cells = [raw[name] for name in islands[gaps[0]]]
    gap_nets = [raw[net] for net in design["nets"] if net.startswith(f"{prefix}{gaps[0]}_") and net in raw]
    cases = [
        (f"a layout without island {gaps[0]}", without(text, gap_cells, gap_nets)),
        (f"island {island} without its XOR2", without(text, [raw[xor[0]]])),
        (f"{flop[0]} clocked by {clock_net}", clocked(text, raw[flop[0]], raw[clock_net])),
        ("a missing layout", None),
    ]

    # Lists of used spares that do not match the layout
    header = "# instance master island use\n"
    rows = {name: f"{name} {entry['master']} {entry['island']} {entry['use']}\n" for name, entry in listed.items()}
    idle = sorted(name for cells in islands.values() for name in cells if name not in listed
                  and not TIE.match(design["components"][name]["master"]))
    if not idle:
        raise ValueError(f"{layout} has no unused spare to list")
    extra = f"{idle[0]} {design['components'][idle[0]]['master']} {idle[0][len(prefix):].split('_')[0]} not in use\n"
    lists = [(f"a list that also names the unused {idle[0]}", header + "".join(rows.values()) + extra)]
    if listed:
        first = sorted(listed)[0]
        lists.append((f"a list without {first}", header + "".join(row for name, row in rows.items() if name != first)))
        other = "BUFx2_ASAP7_75t_R" if listed[first]["master"].startswith("INVx1") else "INVx1_ASAP7_75t_R"
        lists.append((f"a list with {first} as another master",
                      header + "".join(row.replace(listed[first]["master"], other, 1) if name == first else row
                                       for name, row in rows.items())))

    say(f"self-test on {layout}, which must pass")
    caught = check(layout, lef, settings, used_path)
    print(f"SPARES {'PASS' if caught else 'FAIL'} (the given layout)")
    with tempfile.TemporaryDirectory(prefix="check_spares_") as folder:
        for index, (label, copy, list_text) in enumerate([(label, copy, None) for label, copy in cases]
                                                          + [(label, None, list_text) for label, list_text in lists]):
            path = Path(folder) / f"bad_{index}.def"
            list_path = used_path
            if list_text is not None:
                path = Path(layout)
                list_path = Path(folder) / f"used_{index}.txt"
                list_path.write_text(list_text)
            elif copy is not None:
                path.write_text(copy)
            say(f"self-test on {label}")
            try:
                passed = check(path, lef, settings, list_path)
            except (OSError, ValueError, KeyError, Failed) as error:
                say(f"cannot run: {error}")
                passed = False
            print(f"SPARES {'PASS' if passed else 'FAIL'} (bad input: {label})")
            caught &= not passed
    print("SELFTEST PASS: the layout passes and every bad input fails" if caught
          else "SELFTEST FAIL: the layout failed or a bad input passed")
    return 0 if caught else 1


def main():
    parser = argparse.ArgumentParser(description="Spare islands of a DEF: mix, ties, places and reach of every logic cell")
    parser.add_argument("--def", dest="layout", default=str(LAYOUT))
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the cells and macros")
    parser.add_argument("--settings", required=True, help="settings folder of the part")
    parser.add_argument("--used-spares", help="spares that a metal-only change put to use, one "
                        "'instance master island use' line each")
    parser.add_argument("--selftest", action="store_true",
                        help="check bad copies of the layout, without the gap island, with an island short of its "
                        "mix and with a clocked spare flop, and lists of used spares that do not match it, each of "
                        "which must fail")
    args = parser.parse_args()
    try:
        if args.selftest:
            return selftest(args.layout, args.lef, args.settings, args.used_spares)
        passed = check(args.layout, args.lef, args.settings, args.used_spares)
    except (OSError, ValueError, KeyError, IndexError, StopIteration, Failed) as error:
        say(f"cannot run: {type(error).__name__}: {error}")
        print("SELFTEST FAIL: the check did not run" if args.selftest else "SPARES FAIL")
        return 1
    print("SPARES PASS" if passed else "SPARES FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
