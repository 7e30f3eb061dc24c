#!/usr/bin/env python3
# Sign-off configuration of a metal-only change

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

from eco_design import main_configuration, main_includes


def say(text):
    print(f"metal config: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Write the sign-off configuration of a metal-only change from the "
                                     "template and the patch's summary.")
    parser.add_argument("--template", default="signoff/metal_template.toml.in")
    parser.add_argument("--main", required=True, help="the part's configuration, whose includes the change keeps")
    parser.add_argument("--part", required=True, help="name of the part, which starts the change's name")
    parser.add_argument("--summary", required=True, help="patch.json of the change")
    parser.add_argument("--name", required=True, help="name of the change")
    parser.add_argument("--base", required=True, help="folder of the start layout")
    parser.add_argument("--folder", required=True, help="folder of the changed layout")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--synth", default="build/synth/frc_sampler.v")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        summary = json.loads(Path(args.summary).read_text())
        nets = len(summary["nets_changed"])
        pins = len(summary["pins_changed"])
        text = Path(args.template).read_text()
        main_text = main_configuration(args.main)
        includes = main_includes(args.main)
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        say(f"FAILED: {error}")
        return 1
    if nets == 0 or pins == 0:
        say(f"FAILED: {args.summary} changes no net")
        return 1

    values = {"NAME": args.name, "PART": args.part, "INCLUDE": includes, "MAIN": main_text, "BASE": args.base, "OUT": args.folder, "DESIGN": args.design,
              "SYNTH": args.synth, "NETS_REROUTED": str(nets + pins)}
    for key, value in values.items():
        text = text.replace(f"@{key}@", value)
    left = sorted(set(re.findall(r"@[A-Z_]+@", text)))
    if left:
        say(f"FAILED: {args.template} holds {' '.join(left)}, which nothing fills")
        return 1
    Path(args.out).write_text(text)
    say(f"start {args.base}/final.def, bound nets_rerouted {nets + pins} ({nets} nets changed, {pins} pins "
        f"reconnected), written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
