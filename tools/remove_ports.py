#!/usr/bin/env python3
"""Netlist copy without some output ports."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat gate netlist, turning the named output ports into inner wires.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--port", action="append", required=True, help="output port to remove, without its range")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module header in {arguments.netlist}")

    # Drop the ports from the header
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in arguments.port if port not in names]
    if missing:
        sys.exit(f"remove_ports: {arguments.netlist} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in arguments.port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Declare them as wires instead
    for port in arguments.port:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?\\?%s\s*;)" % re.escape(port), r"\1wire\2", text, flags=re.M)
        if count != 1:
            sys.exit(f"remove_ports: found {count} output declarations of {port}")

    open(arguments.copy, "w").write(text)
    print(f"remove_ports: {arguments.copy} without {', '.join(arguments.port)}")


if __name__ == "__main__":
    main()
