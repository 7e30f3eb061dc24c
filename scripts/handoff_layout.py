#!/usr/bin/env python3
# Hand-off LEF and GDS read-back

import argparse
import json
import re
import shutil
import sys
import tomllib
from pathlib import Path

import klayout.db as db

import flow_settings

TOP = "frc_sampler"
EDGES = {"north": "north_ports", "south": "south_ports", "east": "east_ports", "west": "west_ports"}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2
DIE_LAYER = (235, 0)
MACRO_TURNS = {"N": 0, "S": 2, "FS": 4, "FN": 6}

results = []


def say(text):
    print(f"handoff layout: {text}", flush=True)


def check(name, passed, detail):
    results.append(bool(passed))
    say(f"{'pass' if passed else 'FAIL'}  {name}: {detail}")


# Inputs

def read_settings(path):
    return flow_settings.require(flow_settings.read_file(path),
                                 list(EDGES.values()) + ["vertical_pin_layer", "horizontal_pin_layer", "core_size",
                                                         "core_margin"], path)


def settings_die(settings):
    width, height = (float(value) for value in settings["core_size"].split())
    margin = float(settings["core_margin"])
    return round((width + 2 * margin) * 1000), round((height + 2 * margin) * 1000)


def expected_side(name, settings):
    edges = [edge for edge, key in EDGES.items()
             if any(name.startswith(prefix) for prefix in settings[key].split())]
    if len(edges) != 1:
        raise ValueError(f"port {name} matches {len(edges)} edges of the port table")
    layer = settings["vertical_pin_layer"] if edges[0] in ("north", "south") else settings["horizontal_pin_layer"]
    return edges[0], layer


def read_def(path):
    design = {"pins": {}, "macros": {}}
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = tuple(numbers[:4])
            elif words[0] in ("PINS", "COMPONENTS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "PINS":
                    break
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    use = re.search(r"\+ USE (\w+)", line)
                    pin = {"name": words[1], "use": use.group(1) if use else "SIGNAL", "shapes": []}
                    design["pins"].setdefault(words[1], []).append(pin)
                elif words[:2] == ["+", "LAYER"]:
                    numbers = [int(value) for value in re.findall(r"-?\d+", line.split(None, 3)[3])]
                    pin["shapes"].append((words[2], tuple(numbers[:4])))
                elif words[0] == "+" and words[1] in ("FIXED", "PLACED"):
                    if words[-2] != "N":
                        raise ValueError(f"pin {pin['name']} stands {words[-2]}, which the check does not handle")
                    x, y = [int(value) for value in re.findall(r"-?\d+", line)[:2]]
                    pin["shapes"] = [(layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y))
                                     for layer, rect in pin["shapes"]]
                elif words[0] == "+" and words[1] == "PORT":
                    continue
            elif section == "COMPONENTS" and words[0] == "-":
                placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if placed and words[2].startswith("fakeram"):
                    design["macros"][words[1]] = {"master": words[2], "origin": (int(placed.group(1)), int(placed.group(2))),
                                                  "orientation": placed.group(3)}
    if "die" not in design or not design["pins"]:
        raise ValueError(f"{path} has no DIEAREA or no PINS")
    return design


def layer_map(lyt):
    technology = db.Technology()
    technology.load(lyt)
    text = Path(lyt).read_text()
    pairs = re.findall(r"'(\w+)(?:\.(\w+))? : (\d+)/(\d+)'", text)
    layers = {name: int(number) for name, purpose, number, datatype in pairs if not purpose}
    return technology, layers


def read_options(technology):
    options = technology.load_layout_options.dup()
    config = options.lefdef_config
    config.pin_property_name = 1
    config.produce_obstructions = True
    config.obstructions_datatype = 4
    config.macro_resolution_mode = 1
    config.cell_outline_layer = "BOUNDARY"
    return options


def nm(layout, box):
    scale = layout.dbu * 1000
    return (round(box.left * scale), round(box.bottom * scale), round(box.right * scale), round(box.top * scale))


def pin_shapes(layout, cell, layers):
    shapes = {}
    for name, number in layers.items():
        index = layout.find_layer(number, PIN_DATATYPE)
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            shapes.setdefault(shape.property(1), []).append((name, nm(layout, shape.bbox())))
    return shapes


def labels(layout, cell, layers):
    found = {}
    for name, number in layers.items():
        index = layout.find_layer(number, LABEL_DATATYPE)
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            if shape.is_text():
                point = shape.text_pos
                scale = layout.dbu * 1000
                found.setdefault(shape.text_string, []).append((name, (round(point.x * scale), round(point.y * scale))))
    return found


# Checks

def on_edge(rect, die, edge):
    return {"north": rect[3] == die[3], "south": rect[1] == die[1],
            "east": rect[2] == die[2], "west": rect[0] == die[0]}[edge]


def check_ports(view, shapes, design, settings, supply_layer):
    faults = []
    signals = {name: entries for name, entries in design["pins"].items() if entries[0]["use"] == "SIGNAL"}
    for name, entries in sorted(signals.items()):
        edge, layer = expected_side(name, settings)
        found = shapes.get(name, [])
        placed = [shape for entry in entries for shape in entry["shapes"]]
        if len(entries) != 1 or len(placed) != 1:
            faults.append(f"{name} stands {len(entries)} times with {len(placed)} shapes in the DEF")
        elif len(found) != 1:
            faults.append(f"{name} has {len(found)} pin shapes")
        elif found[0][0] != layer or not on_edge(found[0][1], design["die"], edge):
            faults.append(f"{name} is on {found[0][0]} at {found[0][1]}, not on {layer} at the {edge} edge")
        elif found[0] != placed[0]:
            faults.append(f"{name} is at {found[0]}, the DEF has {placed[0]}")
    extra = sorted(set(shapes) - set(design["pins"]))
    if extra:
        faults.append(f"{len(extra)} pins are not in the DEF: {' '.join(str(name) for name in extra[:5])}")
    counts = {edge: sum(1 for name in signals if expected_side(name, settings)[0] == edge) for edge in EDGES}
    check(f"{view} signal pins", not faults,
          f"{len(signals)} ports, each once on its edge and layer ({', '.join(f'{edge} {count}' for edge, count in counts.items())})"
          if not faults else f"{len(faults)} faults: " + "; ".join(faults[:6]))

    for net in ("VDD", "VSS"):
        placed = sorted(shape for entry in design["pins"].get(net, []) for shape in entry["shapes"])
        found = sorted(shapes.get(net, []))
        layers = sorted({layer for layer, _ in found})
        fine = bool(placed) and found == placed and layers == [supply_layer]
        check(f"{view} supply pin {net}", fine, f"{len(found)} shapes on {', '.join(layers) or 'no layer'}, "
              f"the DEF has {len(placed)} on {supply_layer}")


def check_lef(path, technology, layers, design, settings, supply_layer):
    text = Path(path).read_text()
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    die = design["die"]
    width, height = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)) if size else (0, 0)
    check("LEF macro and outline", macros == [TOP] and (0, 0, width, height) == die,
          f"macros {macros}, size {width / 1000} by {height / 1000} um, die of the DEF {die[2] / 1000} by {die[3] / 1000} um")
    layout = db.Layout()
    layout.read(str(path), read_options(technology))
    cell = layout.cell(TOP)
    if cell is None:
        check("LEF read by KLayout", False, f"no cell {TOP}")
        return
    check_ports("LEF", pin_shapes(layout, cell, layers), design, settings, supply_layer)


def read_abstract(path):
    abstract = {"pins": {}}
    pin = None
    layer = None
    in_obstruction = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            abstract.setdefault("macros", []).append(words[1])
        elif words[0] == "SIZE" and pin is None and len(words) == 4 and words[2] == "BY":
            abstract["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif words[0] == "ORIGIN" and pin is None:
            abstract["origin"] = (round(float(words[1]) * 1000), round(float(words[2]) * 1000))
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "PIN":
            pin = abstract["pins"].setdefault(words[1], {"direction": None, "use": None, "shapes": []})
        elif pin is not None and words[0] == "END" and len(words) == 1:
            layer = None
        elif pin is not None and words[0] == "END" and len(words) == 2:
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            if layer is None or len(words) != 5:
                raise ValueError(f"{path} line {number}: unparsed pin shape {line.strip()!r}")
            pin["shapes"].append((layer, tuple(round(float(value) * 1000) for value in words[1:])))
        elif in_obstruction and words[0] == "END" and len(words) == 1:
            in_obstruction = False
    if not abstract["pins"] or "size" not in abstract:
        raise ValueError(f"{path} has no SIZE or no pins")
    for entry in abstract["pins"].values():
        entry["shapes"].sort()
    return abstract


def check_reference(lef, reference):
    built, given = read_abstract(lef), read_abstract(reference)
    for abstract in (built, given):
        abstract.setdefault("origin", (0, 0))
    faults = [f"{name} {built.get(name)} against {given.get(name)}" for name in ("macros", "size", "origin")
              if built.get(name) != given.get(name)]
    check("LEF outline against the reference", not faults,
          f"size {built['size'][0] / 1000} by {built['size'][1] / 1000} um, the same as {reference}" if not faults
          else "; ".join(faults))

    def kind(entry):
        return "supply" if entry["use"] in ("POWER", "GROUND") else "signal"

    for label in ("signal", "supply"):
        mine = {name: entry for name, entry in built["pins"].items() if kind(entry) == label}
        theirs = {name: entry for name, entry in given["pins"].items() if kind(entry) == label}
        faults = [f"{name} only in the built LEF" for name in sorted(set(mine) - set(theirs))]
        faults += [f"{name} only in the reference" for name in sorted(set(theirs) - set(mine))]
        for name in sorted(set(mine) & set(theirs)):
            for part in ("direction", "use"):
                if mine[name][part] != theirs[name][part]:
                    faults.append(f"{name} {part} {mine[name][part]} against {theirs[name][part]}")
            built_shapes, reference_shapes = mine[name]["shapes"], theirs[name]["shapes"]
            if built_shapes != reference_shapes:
                extra = [shape for shape in built_shapes if shape not in reference_shapes]
                lacking = [shape for shape in reference_shapes if shape not in built_shapes]
                faults.append(f"{name} has {len(built_shapes)} shapes against {len(reference_shapes)}"
                              + (f", first new {extra[0]}" if extra else "")
                              + (f", first lost {lacking[0]}" if lacking else ""))
        shapes = sum(len(entry["shapes"]) for entry in mine.values())
        layers = sorted({layer for entry in mine.values() for layer, _ in entry["shapes"]})
        check(f"LEF {label} pins against the reference", not faults and bool(mine),
              f"{len(mine)} pins with {shapes} shapes on {', '.join(layers)}, each the same as in the reference "
              f"(name, direction, use, layer and shape)" if not faults
              else f"{len(faults)} differences: " + "; ".join(faults[:6]))


def pin_edge(shapes, size):
    edges = set()
    for _, (left, bottom, right, top) in shapes:
        touched = [edge for edge, hit in (("south", bottom == 0), ("north", top == size[1]), ("west", left == 0),
                                          ("east", right == size[0])) if hit]
        edges.add(touched[0] if len(touched) == 1 else None)
    return edges.pop() if len(edges) == 1 else None


def bottom_up(names, pins):
    return sorted(names, key=lambda name: min(rect[1] for _, rect in pins[name]["shapes"]))


def check_reference_order(lef, reference, die):
    built, given = read_abstract(lef), read_abstract(reference)
    for abstract in (built, given):
        abstract.setdefault("origin", (0, 0))
    lowered = given["size"][1] - die[1]
    faults = []
    if built["size"][0] != given["size"][0]:
        faults.append(f"width {built['size'][0] / 1000} um against the reference's {given['size'][0] / 1000} um")
    if built["size"][1] != die[1]:
        faults.append(f"height {built['size'][1] / 1000} um against the part's die height {die[1] / 1000} um")
    if built["origin"] != given["origin"]:
        faults.append(f"origin {built['origin']} against {given['origin']}")
    check("LEF outline against the reference", not faults,
          f"width {built['size'][0] / 1000} um as in {reference}, height {built['size'][1] / 1000} um as the part's "
          f"die, {lowered / 1000} um under the reference's" if not faults else "; ".join(faults))

    def kind(entry):
        return "supply" if entry["use"] in ("POWER", "GROUND") else "signal"

    for label in ("signal", "supply"):
        mine = {name: entry for name, entry in built["pins"].items() if kind(entry) == label}
        theirs = {name: entry for name, entry in given["pins"].items() if kind(entry) == label}
        faults = [f"{name} only in the built LEF" for name in sorted(set(mine) - set(theirs))]
        faults += [f"{name} only in the reference" for name in sorted(set(theirs) - set(mine))]
        edges = {edge: [] for edge in EDGES}
        for name in sorted(set(mine) & set(theirs)):
            for part in ("direction", "use"):
                if mine[name][part] != theirs[name][part]:
                    faults.append(f"{name} {part} {mine[name][part]} against {theirs[name][part]}")
            built_layers = sorted({layer for layer, _ in mine[name]["shapes"]})
            reference_layers = sorted({layer for layer, _ in theirs[name]["shapes"]})
            if built_layers != reference_layers:
                faults.append(f"{name} on {' '.join(built_layers)} against {' '.join(reference_layers)}")
                continue
            if label == "supply":
                continue
            edge = pin_edge(theirs[name]["shapes"], given["size"])
            built_edge = pin_edge(mine[name]["shapes"], built["size"])
            if edge is None:
                faults.append(f"{name} stands on no single edge of the reference")
            elif built_edge != edge:
                faults.append(f"{name} on {f'the {built_edge} edge' if built_edge else 'no single edge'} against the "
                              f"reference's {edge} edge")
            elif edge in ("north", "south"):
                shift = lowered if edge == "north" else 0
                wanted = sorted((layer, (left, bottom - shift, right, top - shift))
                                for layer, (left, bottom, right, top) in theirs[name]["shapes"])
                if mine[name]["shapes"] != wanted:
                    faults.append(f"{name} at {mine[name]['shapes'][0]} against {wanted[0]}")
                edges[edge].append(name)
            else:
                edges[edge].append(name)

        # Compare the west and east pins by rank from the bottom, since their y may differ
        for edge in ("west", "east"):
            built_order, reference_order = bottom_up(edges[edge], mine), bottom_up(edges[edge], theirs)
            for place, (built_name, reference_name) in enumerate(zip(built_order, reference_order), 1):
                if built_name != reference_name:
                    faults.append(f"{edge} pin {place} from the bottom is {built_name}, the reference's is {reference_name}")
                    break
        layers = sorted({layer for entry in mine.values() for layer, _ in entry["shapes"]})
        summary = (f"{len(mine)} pins on {', '.join(layers)} with the reference's name, direction, use and layer"
                   + (f", north {len(edges['north'])} and south {len(edges['south'])} at its x and shape, west "
                      f"{len(edges['west'])} and east {len(edges['east'])} in its order" if label == "signal"
                      else ", straps not compared"))
        check(f"LEF {label} pins against the reference", not faults and bool(mine),
              summary if not faults else f"{len(faults)} differences: " + "; ".join(faults[:6]))


def macro_abstracts(technology, macro_lefs):
    abstracts = {}
    for path in macro_lefs:
        layout = db.Layout()
        layout.read(str(path), read_options(technology))
        for cell in layout.each_cell():
            shapes = {}
            for index in layout.layer_indexes():
                count = cell.shapes(index).size()
                if count:
                    info = layout.get_info(index)
                    shapes[(info.layer, info.datatype)] = count
            abstracts[cell.name] = {"shapes": shapes, "box": nm(layout, cell.bbox())}
    return abstracts


def check_gds(path, technology, layers, design, settings, supply_layer, abstracts):
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    check("GDS top cell", tops == [TOP], f"top cells {tops}")
    top = layout.cell(TOP)
    if top is None:
        return
    die = design["die"]
    index = layout.find_layer(*DIE_LAYER)
    boxes = [nm(layout, shape.bbox()) for shape in top.shapes(index).each()] if index is not None else []
    bbox = nm(layout, top.bbox())
    inside = bbox[0] >= die[0] and bbox[1] >= die[1] and bbox[2] <= die[2] and bbox[3] <= die[3]
    check("GDS outline", boxes == [die] and inside, f"die area {boxes}, everything within {bbox}, DEF die {die}")

    # Name each pin shape by the label that it holds. The supply straps carry one label for
    # each net, so the other straps are matched to the DEF's shapes of that net.
    texts = labels(layout, top, layers)
    named = {}
    loose = []
    for layer, number in layers.items():
        index = layout.find_layer(number, PIN_DATATYPE)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            rect = nm(layout, shape.bbox())
            owners = [name for name, points in texts.items()
                      if any(where == layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                             for where, (x, y) in points)]
            if len(owners) == 1:
                named.setdefault(owners[0], []).append((layer, rect))
            elif not owners:
                loose.append((layer, rect))
            else:
                named.setdefault(f"shape holding {' '.join(owners)}", []).append((layer, rect))
    for net in ("VDD", "VSS"):
        placed = {shape for entry in design["pins"].get(net, []) for shape in entry["shapes"]}
        if net in named:
            named[net] += [shape for shape in loose if shape in placed and shape not in named[net]]
    loose = [shape for shape in loose if not any(shape in shapes for shapes in named.values())]
    if loose:
        named["unlabelled shape"] = loose
    check_ports("GDS", named, design, settings, supply_layer)

    placed = sorted((layout.cell(instance.cell_index).name, nm(layout, instance.bbox()), instance.trans.rot)
                    for instance in top.each_inst() if layout.cell(instance.cell_index).name in abstracts)
    expected = []
    for macro in design["macros"].values():
        if macro["orientation"] not in MACRO_TURNS:
            raise ValueError(f"a macro stands {macro['orientation']}, which the check does not handle")
        box = abstracts.get(macro["master"], {}).get("box", (0, 0, 0, 0))
        x, y = macro["origin"]
        expected.append((macro["master"], (x, y, x + box[2] - box[0], y + box[3] - box[1]),
                         MACRO_TURNS[macro["orientation"]]))
    check("GDS macro placement", placed == sorted(expected) and bool(placed),
          f"{len(placed)} macro instances, the DEF has {len(expected)} at the same places and orientations"
          if placed == sorted(expected) else f"{len(placed)} macro instances differ from the DEF's {len(expected)}")
    for master, abstract in sorted(abstracts.items()):
        cell = layout.cell(master)
        shapes = {}
        if cell is not None:
            for index in layout.layer_indexes():
                count = cell.shapes(index).size()
                if count:
                    info = layout.get_info(index)
                    shapes[(info.layer, info.datatype)] = count
        pins = sum(count for (layer, datatype), count in shapes.items() if datatype == PIN_DATATYPE)
        wanted = sum(count for (layer, datatype), count in abstract["shapes"].items() if datatype == PIN_DATATYPE)
        box = nm(layout, cell.bbox()) if cell is not None else None
        check(f"GDS abstract of {master}", shapes == abstract["shapes"] and box == abstract["box"],
              f"{pins} pin shapes on {len(shapes)} layers within {box}, the kit's LEF gives {wanted} on "
              f"{len(abstract['shapes'])} within {abstract['box']}")

    empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()]
    cells = sum(1 for cell in layout.each_cell()) - 1
    check("GDS cells merged", not empty, f"{cells} cells below the top, {len(empty)} empty"
          + (f": {' '.join(sorted(empty)[:5])}" if empty else ""))


# Bad inputs

def bad_lef_moved(good, bad):
    text = Path(good).read_text()
    block = re.search(r"(  PIN fill_tvalid\n.*?RECT\s+)([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", text, re.S)
    y0, y1 = float(block.group(3)), float(block.group(5))
    Path(bad).write_text(text[:block.start(2)] + f"0 {y0 - 100:.3f} 0.084 {y1 - 100:.3f}" + text[block.end(5):])
    return "fill_tvalid moved to the west edge"


def bad_lef_layer(good, bad):
    text = Path(good).read_text()
    block = re.search(r"(  PIN kern_tvalid\n.*?LAYER )M4", text, re.S)
    Path(bad).write_text(text[:block.end(1)] + "M6" + text[block.end():])
    return "kern_tvalid on M6"


def bad_lef_twice(good, bad):
    text = Path(good).read_text()
    block = re.search(r"  PIN out_tvalid\n.*?  END out_tvalid\n", text, re.S)
    Path(bad).write_text(text[:block.end()] + block.group(0).replace("out_tvalid", "out_tvalid_copy") + text[block.end():])
    return "a pin that the DEF lacks"


def bad_lef_size(good, bad):
    text = Path(good).read_text()
    Path(bad).write_text(re.sub(r"SIZE ([\d.]+) BY", lambda match: f"SIZE {float(match.group(1)) + 1:.3f} BY", text, count=1))
    return "the outline 1 um wider"


def bad_lef_supply(good, bad):
    text = Path(good).read_text()
    block = re.search(r"(  PIN VDD\n.*?LAYER )M9", text, re.S)
    Path(bad).write_text(text[:block.end(1)] + "M8" + text[block.end():])
    return "VDD on M8"


def bad_reference_pin(good, bad):
    text = Path(good).read_text()
    block = re.search(r"(  PIN fill_tvalid\n.*?RECT\s+)([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", text, re.S)
    x0, x1 = float(block.group(2)), float(block.group(4))
    Path(bad).write_text(text[:block.start(2)] + f"{x0 + 0.096:.3f} {block.group(3)} {x1 + 0.096:.3f} {block.group(5)}"
                         + text[block.end(5):])
    return "the reference's fill_tvalid one M5 track east"


def bad_reference_supply(good, bad):
    text = Path(good).read_text()
    block = re.search(r"  PIN VSS\n.*?LAYER M9 ;\n(\s+RECT[^\n]*\n)", text, re.S)
    Path(bad).write_text(text[:block.start(1)] + text[block.end(1):])
    return "a VSS strap missing from the reference"


def bad_reference_size(good, bad):
    text = Path(good).read_text()
    Path(bad).write_text(re.sub(r"BY ([\d.]+) ;", lambda match: f"BY {float(match.group(1)) + 1:.3f} ;", text, count=1))
    return "the reference 1 um taller"


def bad_reference_south(good, bad):
    text = Path(good).read_text()
    block = re.search(r"(  PIN axil_araddr\[0\]\n.*?RECT\s+)([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", text, re.S)
    x0, x1 = float(block.group(2)), float(block.group(4))
    Path(bad).write_text(text[:block.start(2)] + f"{x0 - 0.096:.3f} {block.group(3)} {x1 - 0.096:.3f} {block.group(5)}"
                         + text[block.end(5):])
    return "the reference's axil_araddr[0] one M5 track west"


def bad_reference_order(good, bad):
    text = Path(good).read_text()
    west = sorted(re.finditer(r"  PIN (\S+)\n(?:(?!  END).*\n)*?\s+RECT\s+(0 ([\d.]+) [\d.]+ [\d.]+) ;", text),
                  key=lambda match: float(match.group(3)))
    first, second = sorted(west[:2], key=lambda match: match.start())
    Path(bad).write_text(text[:first.start(2)] + second.group(2) + text[first.end(2):second.start(2)] + first.group(2)
                         + text[second.end(2):])
    return f"the reference's two lowest west pins {west[0].group(1)} and {west[1].group(1)} swapped"


def bad_reference_extra(good, bad):
    text = Path(good).read_text()
    block = re.search(r"  PIN out_tvalid\n.*?  END out_tvalid\n", text, re.S)
    Path(bad).write_text(text[:block.end()] + block.group(0).replace("out_tvalid", "out_tvalid_copy") + text[block.end():])
    return "a reference pin that the built LEF lacks"


def bad_reference_width(good, bad):
    text = Path(good).read_text()
    Path(bad).write_text(re.sub(r"SIZE ([\d.]+) BY", lambda match: f"SIZE {float(match.group(1)) + 1:.3f} BY", text, count=1))
    return "the reference 1 um wider"


def bad_gds_macro(good, bad):
    layout = db.Layout()
    layout.read(str(good))
    layout.cell("fakeram7_64x256").clear()
    layout.write(str(bad))
    return "fakeram7_64x256 without its abstract"


def bad_gds_label(good, bad):
    layout = db.Layout()
    layout.read(str(good))
    top = layout.cell(TOP)
    index = layout.find_layer(40, LABEL_DATATYPE)
    for shape in top.shapes(index).each():
        if shape.is_text() and shape.text_string == "out_tvalid":
            shape.text_string = "out_tlast"
            break
    layout.write(str(bad))
    return "the out_tvalid label renamed out_tlast"


def run(args, lef, gds, reference=None):
    results.clear()
    design = read_def(args.def_file)
    settings = read_settings(args.settings)
    limits = tomllib.loads(Path(args.limits).read_text())
    supply_layer = limits["routing"]["top_supply_layer"]
    technology, layers = layer_map(args.lyt)
    say(f"port table from {args.settings}, die and pins from {args.def_file}")
    if lef is not None:
        say(f"reading {lef}")
        check_lef(lef, technology, layers, design, settings, supply_layer)
        if reference is not None and args.reference_rule == "exact":
            say(f"comparing {lef} with the reference {reference}, every pin exactly")
            check_reference(lef, reference)
        elif reference is not None:
            die = settings_die(settings)
            say(f"comparing {lef} with the reference {reference} on a die {die[1] / 1000} um high, west and east "
                "pins by order")
            check_reference_order(lef, reference, die)
    if gds is not None:
        say(f"reading {gds}")
        check_gds(gds, technology, layers, design, settings, supply_layer, macro_abstracts(technology, args.macro_lef))
    return all(results) and bool(results)


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off LEF and GDS back and compare them with the final DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True, help="technology file with the kit's LEF/DEF layer map")
    parser.add_argument("--macro-lef", nargs="+", required=True, help="the kit's macro LEFs")
    parser.add_argument("--settings", required=True, help="floorplan settings with the port table")
    parser.add_argument("--limits", required=True, help="the specification's limits, for the supply layer")
    parser.add_argument("--cell", required=True, help="cell name of the views: the part's name")
    parser.add_argument("--reference-lef", required=True,
                        help="LEF of the release whose outline and pins the part keeps")
    parser.add_argument("--reference-rule", required=True, choices=("exact", "order"),
                        help="exact: the reference's outline and every pin shape. order: its width, the part's die "
                        "height, north and south pins at the reference's x (north pins lowered with the top edge), "
                        "west and east pins in the reference's order, supply straps free")
    parser.add_argument("--work", required=True)
    parser.add_argument("--json", help="results file")
    parser.add_argument("--selftest", action="store_true", help="run bad copies of the views, which must fail")
    args = parser.parse_args()
    global TOP
    TOP = args.cell

    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    try:
        for path in (args.def_file, args.lef, args.gds, args.lyt, args.settings, args.limits, args.reference_lef,
                     *args.macro_lef):
            if not Path(path).exists():
                raise ValueError(f"{path} is missing")
        if not args.selftest:
            passed = run(args, args.lef, args.gds, args.reference_lef)
            if args.json:
                Path(args.json).write_text(json.dumps({"passed": passed, "checks": len(results)}, indent=1) + "\n")
            print(f"HANDOFF LAYOUT {'PASS' if passed else 'FAIL'}")
            return 0 if passed else 1

        # Check that the good LEF passes against the reference, so that the altered references fail
        # only on their change
        say("good LEF against the reference")
        passed = run(args, args.lef, None, args.reference_lef)
        print(f"HANDOFF LAYOUT {'PASS' if passed else 'FAIL'} (good LEF)")
        if not passed:
            print("SELFTEST FAIL: the good LEF fails")
            return 1

        # Show that the order rule leaves the supply straps free
        if args.reference_rule == "order":
            loose = work / "reference_strap.lef"
            text = bad_reference_supply(args.reference_lef, loose)
            say(f"allowed difference: {text}")
            passed = run(args, args.lef, None, loose)
            print(f"HANDOFF LAYOUT {'PASS' if passed else 'FAIL'} (allowed difference: {text})")
            if not passed:
                print("SELFTEST FAIL: the order rule compares supply straps")
                return 1

        cases = []
        for maker in (bad_lef_moved, bad_lef_layer, bad_lef_twice, bad_lef_size, bad_lef_supply):
            bad = work / f"{maker.__name__}.lef"
            cases.append((maker(args.lef, bad), bad, None, args.reference_lef))
        makers = {"exact": (bad_reference_pin, bad_reference_supply, bad_reference_size),
                  "order": (bad_reference_pin, bad_reference_south, bad_reference_order, bad_reference_extra,
                            bad_reference_width)}
        for maker in makers[args.reference_rule]:
            bad = work / f"{maker.__name__}.lef"
            cases.append((maker(args.reference_lef, bad), args.lef, None, bad))
        for maker in (bad_gds_macro, bad_gds_label):
            bad = work / f"{maker.__name__}.gds"
            cases.append((maker(args.gds, bad), None, bad, None))
        caught = True
        for text, lef, gds, reference in cases:
            say(f"bad input: {text}")
            try:
                passed = run(args, lef, gds, reference)
            except (OSError, ValueError, KeyError) as error:
                say(f"cannot run: {error}")
                passed = False
            print(f"HANDOFF LAYOUT {'PASS' if passed else 'FAIL'} (bad input: {text})")
            caught &= not passed
        print("SELFTEST PASS: every bad input fails" if caught else "SELFTEST FAIL: a bad input passed")
        return 0 if caught else 1
    except (OSError, ValueError, KeyError) as error:
        say(f"cannot run: {error}")
        print("HANDOFF LAYOUT FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
