#!/usr/bin/env python3
# Clock-tree slew against the SDC's clock-path limit, every mode and corner

import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
import tomllib

CORNERS = ["SS", "TT", "FF"]


def fail(message):
    print(f"FAIL clock slew: {message}")
    sys.exit(1)


def sdc_text(path, seen):
    """The text of an SDC file and of every file that it sources, in order."""
    path = pathlib.Path(path)
    if path in seen:
        return ""
    seen.add(path)
    if not path.is_file():
        fail(f"missing {path}")
    text = path.read_text()
    parts = [text]
    for name in re.findall(r"^\s*source\s+(\S+)", text, re.MULTILINE):
        parts.append(sdc_text(name, seen))
    return "\n".join(parts)


def clock_path_limits(text):
    """The values of every set_max_transition that names -clock_path, in the SDC's units (ps)."""
    limits = []
    for line in text.splitlines():
        line = line.split(";")[0]
        if re.match(r"\s*set_max_transition\b", line) and "-clock_path" in line:
            words = [word for word in shlex.split(line)[1:] if not word.startswith("-") and not word.startswith("[")]
            numbers = [float(word) for word in words if re.fullmatch(r"[\d.]+(e-?\d+)?", word)]
            if not numbers:
                fail(f"cannot read the value of: {line.strip()}")
            limits.append(numbers[0])
    return limits


def main():
    parser = argparse.ArgumentParser(description="Slew at every clock-tree pin where the SDC limits clock paths")
    parser.add_argument("--openroad", default="openroad -no_init -no_splash -threads 8 -exit")
    parser.add_argument("--config", default="signoff/limonite_map.toml")
    parser.add_argument("--mode", action="append", default=[], metavar="NAME=SDC", help="replace or add a mode's SDC")
    args = parser.parse_args()

    # The flow's SDC and each sign-off mode's
    design = json.loads(pathlib.Path("design.json").read_text())
    config = tomllib.loads(pathlib.Path(args.config).read_text())
    modes = {"flow": design["flow"]["sdc"]}
    for mode in config.get("mode", []):
        modes[mode["name"]] = mode["sdc"]
    for item in args.mode:
        name, _, path = item.partition("=")
        modes[name] = [path]

    # Find the clock-path transition limits that each mode sets
    limited = {}
    for name, files in modes.items():
        limits = clock_path_limits("\n".join(sdc_text(path, set()) for path in files))
        print(f"clock_slew: mode {name} ({', '.join(files)}): "
              f"{'limit ' + ', '.join(f'{value:g} ps' for value in limits) if limits else 'no clock-path transition limit'}")
        if limits:
            limited[name] = (files, min(limits))
    if not limited:
        print("PASS clock slew: no SDC sets set_max_transition -clock_path, so there is no clock-path limit to measure; "
              "clock-pin slew is left to sign-off's clocks check")
        return

    # Measure every clock-tree pin in a session for each limited mode and each corner
    failed = []
    for name, (files, limit) in limited.items():
        if len(files) != 1:
            fail(f"mode {name} has {len(files)} SDC files; the measurement reads one")
        for corner in CORNERS:
            print(f"clock_slew: measuring mode {name} at {corner}")
            environment = dict(os.environ, CORNER=corner, MODE_SDC=files[0], LIMIT_PS=str(limit))
            run = subprocess.run([*shlex.split(args.openroad), "scripts/check_clock_slew.tcl"], env=environment,
                                 capture_output=True, text=True)
            found = re.search(r"clock_slew result: (\d+) pins, worst ([\d.]+) ps, (\d+) over [\d.]+ ps, (\d+) untimed",
                              run.stdout)
            if run.returncode or not found:
                print(run.stdout[-3000:], run.stderr[-2000:])
                fail(f"the measurement of mode {name} at {corner} did not finish")
            for line in run.stdout.splitlines():
                if line.startswith("clock_slew: ") and " ps at " in line:
                    print(f"  {line}")
            pins, worst, over, untimed = int(found.group(1)), float(found.group(2)), int(found.group(3)), int(found.group(4))
            good = over == 0 and untimed == 0 and pins > 0
            print(f"{'pass' if good else 'FAIL'} {name} {corner}: {pins} clock-tree pins, worst {worst:.1f} ps, "
                  f"{over} over {limit:g} ps, {untimed} without a slew")
            if not good:
                failed.append(f"{name} at {corner}")
    if failed:
        fail(f"clock-tree slew over the limit or unmeasured in {', '.join(failed)}")
    print(f"PASS clock slew: every clock-tree pin within the SDC's limit in {', '.join(limited)} at {', '.join(CORNERS)}")


if __name__ == "__main__":
    main()
