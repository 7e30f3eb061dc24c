#!/usr/bin/env python3
# Fixture of the power run's check self-test

import argparse
import json
import sys
from pathlib import Path

RECORD = ("pulses", "accesses", "reads", "writes", "ungated", "missing", "unknown", "clock_edges", "pin_edges",
          "first_ungated_ps")


def main():
    parser = argparse.ArgumentParser(description="Keep the counts, rows and classes of a passing power run "
                                     "as the fixture of the check self-test")
    parser.add_argument("--run", required=True, help="power_run.json of a passing judged run")
    parser.add_argument("--out", required=True, help="fixture to write")
    parser.add_argument("--label", required=True, help="the layout that the run measured, for the record")
    args = parser.parse_args()

    summary = json.loads(Path(args.run).read_text())
    if not summary.get("verdict", "").startswith("POWER RUN PASS"):
        print(f"make_fixture: {args.run} did not pass, so it cannot stand for a good input")
        return 1

    # Keep what the checks read and leave out what they derive
    windows = {}
    for name, window in summary["windows"].items():
        windows[name] = {
            "begin_ps": window["begin_ps"], "end_ps": window["end_ps"], "cycles": window["cycles"],
            "core_edges": window["core_edges"], "groups": window["groups"], "classes": window["classes"],
            "macros": {macro: {"master": entry["master"], "reported": entry["reported"],
                               **{key: entry[key] for key in RECORD}}
                       for macro, entry in sorted(window["macros"].items())},
        }
    fixture = {"generated_by": f"tests/power/make_fixture.py from the passing power run of the {args.label}",
               "windows": windows}
    Path(args.out).write_text(json.dumps(fixture, indent=1) + "\n")
    print(f"make_fixture: wrote {args.out} with {len(windows)} windows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
