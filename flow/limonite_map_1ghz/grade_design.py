#!/usr/bin/env python3
"""Limonite-MAP 1 GHz grade design description"""

import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser(description="Write the grade's design.json from release 1.1's")
    parser.add_argument("--release", required=True, help="design.json of the 1.1 source, as make eco-source writes it")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--config", required=True, help="the grade's flow settings")
    parser.add_argument("--sdc", required=True, help="the grade's flow SDC")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Take 1.1's files, reset and bench as they are, and give the clock and flow the grade's
    design = json.loads(pathlib.Path(args.release).read_text())
    if len(design["clocks"]) != 1:
        raise SystemExit(f"grade design: {args.release} has {len(design['clocks'])} clocks, not one")
    design["clocks"][0]["period_ns"] = args.period_ns
    design["clocks"][0]["target_ns"] = args.period_ns
    design["flow"] = {"config": args.config, "sdc": [args.sdc]}

    # Write it beside the grade's build
    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(json.dumps(design, indent=2) + "\n")
    print(f"grade design: {output} names 1.1's RTL and bench at {args.period_ns} ns")


if __name__ == "__main__":
    main()
