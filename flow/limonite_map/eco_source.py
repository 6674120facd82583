#!/usr/bin/env python3
"""Limonite-MAP patched copy of the checkout for a functional ECO"""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

COPIED = ["design.json", "rtl", "tb", "model", "tests", "scripts"]


def main():
    parser = argparse.ArgumentParser(description="Copy the checkout, apply an ECO patch and regenerate the cases")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--source", required=True, help="folder of the patched copy")
    parser.add_argument("--design", required=True, help="design.json of the copy, with paths from the project root")
    args = parser.parse_args()
    source = pathlib.Path(args.source)

    # Copy the parts of the checkout that the patch and the checks read
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)
    for name in COPIED:
        path = pathlib.Path(name)
        if path.is_dir():
            shutil.copytree(path, source / name, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(path, source / name)
    print(f"eco source: copied {', '.join(COPIED)} to {source}")

    # Apply the patch, refusing any hunk that does not fit
    patch = pathlib.Path(args.patch).resolve()
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-i", str(patch)],
                            cwd=source, capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="")
        sys.exit(f"eco source: {args.patch} does not apply")

    # Regenerate the bench cases from the patched model
    result = subprocess.run([sys.executable, "model/make_cases.py"], cwd=source, capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="")
        sys.exit("eco source: the patched model could not write the cases")

    # Name the copy's files from the project root, and point the bench at the copy's cases
    design = json.loads((source / "design.json").read_text())
    prefix = lambda path: str(source / path)
    design["files"] = [prefix(path) for path in design["files"]]
    design["inc"] = [prefix(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [prefix(path) for path in bench["files"]]
    bench["inc"] = [prefix(path) for path in bench["inc"]]
    bench["data"] = [prefix(path) for path in bench["data"]]
    bench["plusargs"] = [f"{entry} +cases={source}/tests/cases" for entry in bench["plusargs"]]
    design["model"] = prefix(design["model"])
    pathlib.Path(args.design).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco source: {args.design} names the patched RTL and bench")


if __name__ == "__main__":
    main()
