#!/usr/bin/env python3
# SRAM input hold, flow against sign-off

import argparse
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SETTINGS = ROOT / "flow" / "sram_clocks.tcl"

# Hold that the ECO stage keeps for the chip's flat timing, which the sign-off of the block may not take
CHIP_PS = 5.0


def say(text):
    print(f"sram hold gap: {text}", flush=True)


def hold_margin(path):
    match = re.search(r"^set sram_hold_margin (\S+)", Path(path).read_text(), re.M)
    if not match:
        raise ValueError(f"{path} sets no sram_hold_margin")
    return float(match.group(1))


def read_flow(path):
    """Hold slack of each SRAM input in ps, as make sram-hold writes it."""
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"{path} line {number} is not 'PIN SLACK': {line!r}")
        slacks[fields[0].replace("\\", "")] = float(fields[1])
    return slacks


def read_signoff(path, pins):
    """Hold slack in ps of the same pins from the sign-off's table of ends, which is in ns."""
    slacks = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[:3] == ["slack", "min", "hold"] and len(fields) >= 6 and fields[5] in pins:
            slacks[fields[5]] = min(slacks.get(fields[5], float("inf")), float(fields[4]) * 1000.0)
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="SRAM input hold slack of the flow (make sram-hold)")
    parser.add_argument("--signoff", required=True, help="the sign-off's sta.tsv of func at FF")
    parser.add_argument("--out", help="table of every pin")
    args = parser.parse_args()

    try:
        margin = hold_margin(SETTINGS)
        flow = read_flow(args.flow)
        signoff = read_signoff(args.signoff, set(flow))
    except (OSError, ValueError) as error:
        say(f"FAIL, {error}")
        return 1
    if not flow:
        say(f"FAIL, {args.flow} lists no SRAM input")
        return 1
    missing = sorted(set(flow) - set(signoff))
    if missing:
        say(f"FAIL, {len(missing)} SRAM inputs have no hold slack in {args.signoff}, such as {missing[0]}")
        return 1

    # Gap of every pin and of each macro
    gaps = {pin: flow[pin] - signoff[pin] for pin in flow}
    macros = defaultdict(list)
    for pin, gap in gaps.items():
        macros[pin.rsplit("/", 1)[0]].append(pin)
    for macro, pins in sorted(macros.items()):
        worst_flow = min(pins, key=flow.get)
        worst_signoff = min(pins, key=signoff.get)
        say(f"{macro}: {len(pins)} inputs, worst flow {flow[worst_flow]:.2f} ps, worst sign-off "
            f"{signoff[worst_signoff]:.2f} ps ({worst_signoff.rsplit('/', 1)[1]}), gap up to "
            f"{max(gaps[pin] for pin in pins):.2f} ps")
    if args.out:
        with open(args.out, "w") as table:
            for pin in sorted(gaps, key=gaps.get, reverse=True):
                table.write(f"{pin} flow_ps {flow[pin]:.2f} signoff_ps {signoff[pin]:.2f} gap_ps {gaps[pin]:.2f}\n")

    widest = max(gaps, key=gaps.get)
    worst = min(signoff, key=signoff.get)
    allowed = margin - CHIP_PS
    say(f"{len(gaps)} inputs, gap mean {statistics.mean(gaps.values()):.2f} ps, widest {gaps[widest]:.2f} ps at {widest}")
    say(f"worst flow {min(flow.values()):.2f} ps, worst sign-off {signoff[worst]:.2f} ps at {worst} "
        f"(flow {flow[worst]:.2f} ps there)")
    fine = gaps[widest] <= allowed
    say(f"the SRAM hold margin of {margin:.1f} ps leaves {allowed:.1f} ps for the gap after {CHIP_PS:.0f} ps for the "
        f"chip  {'pass' if fine else 'FAIL'}")
    return 0 if fine else 1


if __name__ == "__main__":
    sys.exit(main())
