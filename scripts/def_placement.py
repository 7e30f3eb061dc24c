#!/usr/bin/env python3
# Placement view of a routed DEF

import argparse
import sys
from pathlib import Path

ROUTING = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")


def say(text):
    print(f"def placement: {text}", flush=True)


def strip_routing(lines):
    """Drop the wiring of the signal nets, keeping every net's connections and attributes."""
    section = None
    wiring = False
    nets = 0
    for line in lines:
        stripped = line.strip()
        if section is None:
            if stripped.startswith("NETS "):
                section = "NETS"
            yield line
            continue
        if stripped.startswith("END NETS"):
            section = None
            yield line
            continue
        if not wiring:
            cut = min((line.find(word) for word in ROUTING if word in line), default=-1)
            if cut < 0:
                yield line
                continue
            wiring = True
            nets += 1
            kept = line[:cut].rstrip()
            if kept.strip():
                yield kept + "\n"
        if stripped.endswith(";"):
            wiring = False
            yield "      ;\n"
    if section is not None:
        raise ValueError("the NETS section has no end")
    say(f"wiring of {nets} nets left out")


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF without the wiring of its signal nets.")
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        with open(args.source) as source:
            text = "".join(strip_routing(source))
    except (OSError, ValueError) as error:
        say(f"FAILED: {error}")
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
