#!/usr/bin/env python3
# Design description of a patched copy

import argparse
import json
import os
import sys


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


def main():
    parser = argparse.ArgumentParser(description="Write a patched copy's design.json with paths from the project root.")
    parser.add_argument("--copy", required=True, help="folder of the patched copy, relative to the project root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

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
