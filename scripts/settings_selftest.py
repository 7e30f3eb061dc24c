#!/usr/bin/env python3
# Settings reader self-test

import argparse
import subprocess
import sys
from pathlib import Path

import flow_settings

ROOT = Path(__file__).resolve().parent.parent
READER = ROOT / "flow" / "read_settings.tcl"

# Line of each bad input at which both readers must stop
BAD_LINES = {
    "part_condition": 4,
    "sourced": 3,
    "command": 6,
    "variable": 4,
    "appended": 4,
    "unclosed": 4,
    "trailing": 4,
}


def say(text):
    print(f"settings: {text}", flush=True)


def tcl_read(folder, names):
    """Each file's variables from the Tcl reader, or its error: {name: (error, {variable: value})}.
    Values come back hex-coded, so that braces and newlines pass unchanged."""
    script = [f"source {{{READER}}}", "proc hex {text} { binary encode hex [encoding convertto utf-8 $text] }"]
    for name in names:
        script.append(f"""
            set reader [interp create]
            set before [$reader eval {{info vars}}]
            $reader eval [list source {{{READER}}}]
            if {{[catch {{$reader eval [list read_settings {name} {{{folder}}}]}} message]}} {{
                puts "{name} error [hex $message]"
            }} else {{
                puts "{name} read"
                foreach variable [lsort [$reader eval {{info vars}}]] {{
                    if {{$variable ni $before}} {{
                        puts "{name} value $variable [hex [$reader eval [list set $variable]]]"
                    }}
                }}
            }}
            interp delete $reader
        """)
    result = subprocess.run(["tclsh"], input="\n".join(script), capture_output=True, text=True, timeout=120)
    if result.returncode != 0:
        raise RuntimeError(f"tclsh failed: {result.stderr.strip()}")
    found = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        name, kind = fields[0], fields[1]
        if kind == "error":
            found[name] = (bytes.fromhex(fields[2]).decode() if len(fields) > 2 else "", {})
        elif kind == "read":
            found[name] = (None, {})
        else:
            found[name][1][fields[2]] = bytes.fromhex(fields[3]).decode() if len(fields) > 3 else ""
    missing = [name for name in names if name not in found]
    if missing:
        raise RuntimeError(f"tclsh gave nothing for {', '.join(missing)}")
    return found


def python_read(path):
    try:
        return None, flow_settings.read_file(path)
    except flow_settings.SettingsError as error:
        return str(error), {}


def main():
    parser = argparse.ArgumentParser(description="Run both settings readers on bad inputs, which must stop at their line, "
                                     "and on the parts' folders, which both must read alike")
    parser.add_argument("--bad", required=True, help="folder of bad settings files")
    parser.add_argument("--good", nargs="+", required=True, help="settings folders of the parts")
    args = parser.parse_args()

    passed = failed = 0
    try:
        # Every bad input must stop both readers at its line
        bad = Path(args.bad)
        files = sorted(path.stem for path in bad.glob("*.tcl"))
        if sorted(files) != sorted(BAD_LINES):
            raise RuntimeError(f"{bad} holds {files}, not the bad inputs {sorted(BAD_LINES)}")
        tcl = tcl_read(bad, files)
        for name in files:
            where = f"{bad / name}.tcl:{BAD_LINES[name]}:"
            for reader, error in (("python", python_read(bad / f"{name}.tcl")[0]), ("tcl", tcl[name][0])):
                if error and where in error:
                    passed += 1
                    say(f"caught by the {reader} reader: {error}")
                else:
                    failed += 1
                    say(f"MISSED by the {reader} reader: {name}.tcl gave {error or 'no error'}, not {where}")

        # Every part's folder must read alike in both readers
        for folder in args.good:
            names = sorted(path.stem for path in Path(folder).glob("*.tcl"))
            if not names:
                raise RuntimeError(f"{folder} holds no settings")
            tcl = tcl_read(folder, names)
            for name in names:
                python_error, python_values = python_read(Path(folder) / f"{name}.tcl")
                tcl_error, tcl_values = tcl[name]
                if python_error or tcl_error:
                    failed += 1
                    say(f"FAIL {folder}/{name}.tcl: {python_error or tcl_error}")
                elif python_values != tcl_values:
                    failed += 1
                    differ = sorted(key for key in set(python_values) | set(tcl_values)
                                    if python_values.get(key) != tcl_values.get(key))
                    say(f"FAIL {folder}/{name}.tcl: the readers differ on {', '.join(differ)}")
                else:
                    passed += 1
                    say(f"pass {folder}/{name}.tcl: {len(python_values)} settings, alike in both readers")
    except (OSError, RuntimeError, subprocess.SubprocessError, ValueError) as error:
        say(f"cannot run: {error}")
        failed += 1

    print(f"{passed} passed, {failed} failed")
    print("SELFTEST PASS" if failed == 0 and passed else "SELFTEST FAIL")
    return 0 if failed == 0 and passed else 1


if __name__ == "__main__":
    sys.exit(main())
