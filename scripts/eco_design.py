#!/usr/bin/env python3
# Design description and sign-off configuration of a functional ECO

import argparse
import json
import os
import re
import sys
import tomllib


def say(text):
    print(f"eco_design: {text}", flush=True)


def in_copy(copy, value, moved):
    """Name a file or folder by its path in the copy where the copy holds it."""
    if isinstance(value, list):
        return [in_copy(copy, item, moved) for item in value]
    if isinstance(value, str) and os.path.exists(os.path.join(copy, value)):
        moved.append(value)
        return os.path.join(copy, value)
    return value


# Cells and nets that the optional scan_en delay adds
SCAN_EN_CELLS = 2
SCAN_EN_NETS = 3


def main_includes(path):
    """The include list of the part's configuration, as a TOML array for a change's configuration."""
    with open(path, "rb") as handle:
        includes = tomllib.load(handle).get("include", [])
    includes = [includes] if isinstance(includes, str) else includes
    if not includes:
        raise ValueError(f"{path} includes no limits")
    return "[" + ", ".join(json.dumps(name) for name in includes) + "]"


def main_configuration(path):
    """The main line's configuration without its title, include, design and files, which the ECO's own."""
    with open(path) as handle:
        blocks = handle.read().strip().split("\n\n")
    kept = []
    dropped = {"include": 0, "design": 0, "[files]": 0}
    for block in blocks:
        if all(line.startswith("#") for line in block.split("\n")):
            continue
        if block.startswith("[files]"):
            dropped["[files]"] += 1
            continue
        lines = []
        for line in block.split("\n"):
            key = line.split("=")[0].strip()
            if key in ("include", "design") and not line.startswith(" "):
                dropped[key] += 1
                continue
            lines.append(line)
        if lines:
            kept.append("\n".join(lines))
    odd = [key for key, count in dropped.items() if count != 1]
    if odd:
        raise ValueError(f"{path} should hold exactly one of each of {', '.join(odd)}")
    return "\n\n".join(kept)


def write_configuration(args):
    if os.path.exists(args.out):
        say(f"FAILED: {args.out} is there already; it is never written over")
        return 1
    try:
        with open(args.cone) as handle:
            cone = json.load(handle)
        counts = cone["counts"]
        main = main_configuration(args.main)
        includes = main_includes(args.main)
        with open(args.template) as handle:
            text = handle.read()
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        say(f"FAILED: {error}")
        return 1

    # Bounds of the change from its cone
    scan_en = 1 if args.scan_en_delay else 0
    cells_added = counts["gates_added"] + counts["function_differs"] + scan_en * SCAN_EN_CELLS
    nets_rerouted = (counts["gates_added"] + counts["gates_dead"] + counts["nets_repinned"] + counts["function_differs"]
                     + scan_en * SCAN_EN_NETS + cells_added)
    names = [f'"{entry["name"]}"' for entry in cone["dead"]]
    rows = [", ".join(names[index:index + 8]) for index in range(0, len(names), 8)]
    values = {
        "ECO": args.eco,
        "MAIN": main,
        "INCLUDE": includes,
        "EXCEPT": ",\n          ".join(rows),
        "DEAD": str(len(names)),
        "CELLS_ADDED": str(cells_added),
        "CELLS_REMOVED": str(counts["gates_dead"]),
        "NETS_REROUTED": str(nets_rerouted),
    }
    for key, value in values.items():
        text = text.replace(f"@{key}@", value)
    left = sorted(set(re.findall(r"@[A-Z_]+@", text)))
    if left:
        say(f"FAILED: {args.template} holds {' '.join(left)}, which nothing fills")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    say(f"{len(names)} dead gates excepted, bounds cells_added {cells_added}, cells_removed {counts['gates_dead']}, "
        f"nets_rerouted {nets_rerouted}, written to {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write a patched copy's design.json with paths from the project root, "
                                     "or the change's sign-off configuration from a template and its cone.")
    parser.add_argument("--copy", help="folder of the patched copy, relative to the project root")
    parser.add_argument("--template", help="sign-off configuration with @NAME@ fields")
    parser.add_argument("--main", default="signoff/frc_sampler.toml", help="the main line's configuration")
    parser.add_argument("--cone", help="cone.json of the change")
    parser.add_argument("--eco", help="name of the change")
    parser.add_argument("--scan-en-delay", action="store_true", help="the change also delays scan_en")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.template:
        if not (args.cone and args.eco):
            parser.error("--template needs --cone and --eco")
        return write_configuration(args)
    if not args.copy:
        parser.error("--copy or --template is needed")

    source = os.path.join(args.copy, "design.json")
    if not os.path.isfile(source):
        say(f"FAILED: no {source}")
        return 1
    with open(source) as handle:
        design = json.load(handle)

    # Point the sources, the bench and the model at the copy
    moved = []
    for key in ("files", "inc", "model"):
        design[key] = in_copy(args.copy, design.get(key), moved)
    for key in ("files", "inc", "data"):
        design["bench"][key] = in_copy(args.copy, design["bench"].get(key), moved)
    design["flow"]["sdc"] = in_copy(args.copy, design["flow"].get("sdc"), moved)

    # Stop on a source that the copy lacks
    missing = [name for name in design["files"] + design["bench"]["files"] if not name.startswith(args.copy)]
    if missing:
        say(f"FAILED: the copy lacks {' '.join(missing)}")
        return 1

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    say(f"{len(moved)} paths point into {args.copy}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
