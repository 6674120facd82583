#!/usr/bin/env python3
# Hand-off views read back

import argparse
import gzip
import os
import pathlib
import re
import shlex
import subprocess
import sys

DESIGN = "limonite_map"
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
SUPPLY_LAYER = "M9"
GROUPS = {
    "in_data": r"in_data\[",
    "in_valid, in_type, in_frame_start": r"in_(valid|type|frame_start)$",
    "rst_n": r"rst_n$",
    "scan_en, scan_in": r"scan_(en|in)",
    "out_valid, out_type, out_frame_start": r"out_(valid|type|frame_start)$",
    "out_llr": r"out_llr\[",
    "scan_out": r"scan_out",
}

GDS_SCRIPT = """\
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
for cell in layout.top_cells():
    box = cell.dbbox()
    print(f"top {cell.name} {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f}")
"""

failures = []


def fail(message):
    print(f"FAIL views: {message}")
    sys.exit(1)


def judge(good, label, text):
    print(f"{'pass' if good else 'FAIL'} {label}: {text}")
    if not good:
        failures.append(label)


def run(command, log, environment=None, marker=None):
    """Run a tool, keep its output in a log, and stop unless it ends well and prints its marker."""
    try:
        result = subprocess.run(command, env=dict(os.environ, **(environment or {})), capture_output=True, text=True,
                                timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{command[0]} did not run: {error}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode or (marker and marker not in result.stdout):
        print(result.stdout[-3000:], result.stderr[-2000:])
        fail(f"{' '.join(command[:1])} did not finish, see {log}")
    return result.stdout


def interface_pins(path):
    """Signal pins west to east, and each port's direction and width, from the ports table of the interface."""
    lines = pathlib.Path(path).read_text().splitlines()
    starts = [index for index in range(len(lines) - 1) if lines[index] == "Ports" and lines[index + 1].startswith("---")]
    if not starts:
        fail(f"no Ports section in {path}")
    section = []
    for index in range(starts[0] + 2, len(lines) - 1):
        if lines[index] and re.fullmatch(r"[-~=^]+", lines[index + 1]) and not lines[index].startswith("="):
            break
        section.append(lines[index])
    pins = []
    ports = []
    for line in section:
        found = re.match(r"``(\w+)``\s+(in|out)\s+(\d+)\s+(?:bit (\d+) first)?", line)
        if not found:
            continue
        name, direction, width = found.group(1), found.group(2), int(found.group(3))
        ports.append((name, direction, width))
        if width == 1:
            pins.append(name)
        elif found.group(4) == str(width - 1):
            pins.extend(f"{name}[{bit}]" for bit in reversed(range(width)))
        elif found.group(4) == "0":
            pins.extend(f"{name}[{bit}]" for bit in range(width))
        else:
            fail(f"{path}: no bit order for {name}")
    return pins, ports


def read_lef(path):
    """The macro's name, size and pins, each with its use and its shapes as (layer, x0, y0, x1, y1)."""
    text = pathlib.Path(path).read_text()
    macros = re.findall(r"^MACRO (\S+)", text, re.MULTILINE)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.MULTILINE)
    if len(macros) != 1 or not size:
        fail(f"{path} holds {len(macros)} macros{'' if size else ' and no SIZE'}")
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.DOTALL | re.MULTILINE):
        use = re.search(r"USE (\w+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
            elif words and words[0] not in ("DIRECTION", "USE", "PORT", "END", "SHAPE", "CLASS"):
                fail(f"{path}: pin {name} has a line that the check does not read: {line.strip()}")
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    return macros[0], float(size.group(1)), float(size.group(2)), pins


def read_ports(text):
    """Setup and hold slack of each port from a session's report, None where no path is timed."""
    ports = {}
    for name, setup, hold in re.findall(r"^port (\S+) setup (\S+) hold (\S+)$", text, re.MULTILINE):
        ports[name] = tuple(None if value == "-" else float(value) for value in (setup, hold))
    return ports


def group_of(port):
    for group, pattern in GROUPS.items():
        if re.match(pattern, port):
            return group
    fail(f"port {port} is in no group")


def top_constraints(sdc, late, early):
    """The mode's SDC for a top around one instance. The port budgets count from the clock at a register
    inside the block, so its arrival is added to them, and the path groups and SRAM derates, which name
    cells inside the block, are left out."""
    lines = []
    for line in sdc.replace("\\\n", " ").splitlines():
        if re.match(r"(set_timing_derate .*get_lib_cells|group_path)\b", line):
            continue
        found = re.match(r"(set_(input|output)_delay) ([-\d.]+) (.*) -reference_pin \[get_pins \{[^}]*\}\] (.*)", line)
        if found:
            command, kind, value, middle, rest = found.groups()
            offset = late if "-max" in middle else early
            value = float(value) + (offset if kind == "input" else -offset)
            line = f"{command} {value:.4f} {middle} {rest}"
        elif "-reference_pin" in line:
            fail(f"cannot resolve: {line}")
        lines.append(line)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back against the layout and flat timing")
    parser.add_argument("--views", default=f"build/{DESIGN}/views")
    parser.add_argument("--work", default=f"build/{DESIGN}/check_views")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--sta", default="sta -no_init -no_splash -threads 4 -exit")
    parser.add_argument("--openroad", default="openroad -no_init -no_splash -threads 4 -exit")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps between model and flat port slack")
    args = parser.parse_args()

    views = pathlib.Path(args.views)
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    names = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v"]
    names += [f"{DESIGN}_{corner.lower()}{kind}" for corner in CORNERS for kind in (".lib", "_early.lib", ".spef")]
    names += [f"{DESIGN}.{mode}.sdc" for mode in MODES]
    for name in names:
        if not (views / name).is_file():
            fail(f"missing {views / name}")
    python = os.environ.get("PYTHON_EXE")
    if not python:
        fail("PYTHON_EXE does not name KLayout's Python")
    environment = {"VIEWS_DIR": str(views), "BUILD_DIR": os.environ.get("BUILD_DIR", f"build/{DESIGN}")}

    # Compare the GDS's top cell with the abstract's macro
    print(f"views: reading {views / (DESIGN + '.gds')} with KLayout")
    macro, width, height, pins = read_lef(views / f"{DESIGN}.lef")
    text = run([python, "-c", GDS_SCRIPT, str(views / f"{DESIGN}.gds")], work / "gds.log")
    tops = re.findall(r"^top (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.MULTILINE)
    if len(tops) != 1:
        judge(False, "gds", f"{len(tops)} top cells ({', '.join(top[0] for top in tops)})")
    else:
        name, *box = tops[0]
        box = [float(value) for value in box]
        good = name == macro and max(abs(a - b) for a, b in zip(box, [0, 0, width, height])) < 0.001
        judge(good, "gds", f"top cell {name} of {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um at "
              f"({box[0]:.3f}, {box[1]:.3f}), LEF macro {macro} of {width:.3f} x {height:.3f} um")

    # Hold the abstract's pins to the interface's order, the south edge and the layers
    expected, ports = interface_pins(args.interface)
    signals = {name: shapes for name, (use, shapes) in pins.items() if use not in ("POWER", "GROUND")}
    judge(sorted(signals) == sorted(expected), "lef pins",
          f"{len(signals)} signal pins in the LEF, {len(expected)} in {args.interface}")
    off_edge = [name for name, shapes in signals.items()
                if not shapes or any(shape[2] > 0.001 or shape[1] < 0 or shape[3] > width for shape in shapes)]
    judge(not off_edge, "lef edge", f"{len(signals) - len(off_edge)} of {len(signals)} signal pins on the south edge"
          + (f", not {', '.join(off_edge[:5])}" if off_edge else ""))
    off_layer = [name for name, shapes in signals.items() if any(shape[0] not in SIGNAL_LAYERS for shape in shapes)]
    judge(not off_layer, "lef layers", f"{len(signals) - len(off_layer)} of {len(signals)} signal pins on "
          f"{SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}" + (f", not {', '.join(off_layer[:5])}" if off_layer else ""))
    placed = sorted((name for name in signals if signals[name]), key=lambda name: min(s[1] for s in signals[name]))
    misplaced = [(index, name, want) for index, (name, want) in enumerate(zip(placed, expected)) if name != want]
    judge(not misplaced and len(placed) == len(expected), "lef order",
          f"west to east as {args.interface}" if not misplaced else
          "; ".join(f"pin {index} is {name}, not {want}" for index, name, want in misplaced[:4]))
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        found = pins.get(supply)
        good = found is not None and found[0] == use and found[1] and all(shape[0] == SUPPLY_LAYER for shape in found[1])
        judge(good, f"lef {supply}", f"{len(found[1]) if found else 0} {use.lower()} shapes, "
              f"on {', '.join(sorted({shape[0] for shape in found[1]})) if found else 'no layer'}")

    # Hold each model's operating point to the kit's Liberty of its corner
    kit = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    for corner in CORNERS:
        for suffix, label in (("", ""), ("_early", " early")):
            conditions = []
            model = views / f"{DESIGN}_{corner.lower()}{suffix}.lib"
            for path in (model, *kit.glob(f"asap7sc7p5t_INVBUF_LVT_{corner}_nldm_*.lib*")):
                opener = gzip.open if path.suffix == ".gz" else open
                with opener(path, "rt") as channel:
                    head = channel.read(20000)
                found = [re.search(rf"nom_{item}\s*:\s*([-\d.]+)", head) for item in ("voltage", "temperature")]
                conditions.append(tuple(float(value.group(1)) for value in found if value))
            good = len(conditions) == 2 and len(conditions[0]) == 2 and conditions[0] == conditions[1]
            judge(good, f"model {corner}{label} corner", f"{model.name} at "
                  + " V, ".join(f"{value:g}" for value in conditions[0]) + f" C, the kit's {corner} at "
                  + (" V, ".join(f"{value:g}" for value in conditions[1]) + " C" if len(conditions) == 2 else "none found"))

    # Read the netlist into OpenSTA with the kit's and the SRAMs' Liberty
    print("views: linking the netlist in OpenSTA")
    text = run([*shlex.split(args.sta), "scripts/check_views.tcl"], work / "netlist.log",
               dict(environment, STEP="netlist", CORNER="SS"), "check_views: netlist at SS done")
    found = re.search(r"netlist result: (\d+) cells, (\d+) ports, (\d+) without a Liberty cell, (\d+) physical-only", text)
    if not found:
        fail(f"no netlist result in {work / 'netlist.log'}")
    cells, count, unlinked, physical = map(int, found.groups())
    judge(unlinked == 0 and physical == 0 and count == len(expected), "netlist",
          f"{cells} cells linked, {count} ports, {unlinked} without a Liberty cell, {physical} physical-only")

    # Each mode's SDC must read alone against the netlist and give the source SDC's port slack
    source = {}
    for mode in MODES:
        print(f"views: timing {mode} at SS from constraints/{DESIGN}.{mode}.sdc and from the written SDC")
        sdc = (views / f"{DESIGN}.{mode}.sdc").read_text()
        outside = [line for line in sdc.splitlines() if re.search(r"^\s*source\b|\$\w", re.sub(r"\{[^{}]*\}", "", line))]
        judge(not outside, f"sdc {mode} resolved",
              "no variable or sourced file" if not outside else f"{len(outside)} lines such as {outside[0]}")
        source[mode] = run([*shlex.split(args.sta), "scripts/check_views.tcl"], work / f"flat_ss_{mode}.log",
                           dict(environment, STEP="flat", CORNER="SS", MODE_SDC=f"constraints/{DESIGN}.{mode}.sdc"),
                           "check_views: flat at SS done")
        written = read_ports(run([*shlex.split(args.sta), "scripts/check_views.tcl"], work / f"written_ss_{mode}.log",
                                 dict(environment, STEP="flat", CORNER="SS", MODE_SDC=str(views / f"{DESIGN}.{mode}.sdc")),
                                 "check_views: flat at SS done"))
        flat = read_ports(source[mode])
        worst = 0.0
        mismatched = []
        for port in sorted(set(flat) | set(written)):
            pair = flat.get(port, (None, None)), written.get(port, (None, None))
            for index in range(2):
                one, other = pair[0][index], pair[1][index]
                if (one is None) != (other is None):
                    mismatched.append(port)
                elif one is not None:
                    worst = max(worst, abs(one - other))
        timed = sum(1 for value in flat.values() if value[0] is not None)
        judge(len(flat) == len(expected) - 1 and timed and not mismatched and worst <= args.tolerance,
              f"sdc {mode} timing", f"{timed} ports timed, at most {worst:.2f} ps from the source SDC"
              + (f", timed in one only: {', '.join(mismatched[:4])}" if mismatched else ""))

    # Time each corner flat and through a one-instance top on the abstract and the late and early models
    top = work / f"{DESIGN}_top.v"
    declarations = "\n".join(f"  {'input' if direction == 'in' else 'output'} {f'[{width - 1}:0] ' if width > 1 else ''}{name};"
                             for name, direction, width in ports)
    connections = ",\n".join(f"    .{name}({name})" for name, _, _ in ports)
    top.write_text(f"module {DESIGN}_top ({', '.join(name for name, _, _ in ports)});\n{declarations}\n\n"
                   f"  {DESIGN} u_block (\n{connections}\n  );\nendmodule\n")
    table = {}
    for corner in CORNERS:
        print(f"views: timing func at {corner}, flat and through the model")
        text = source["func"] if corner == "SS" else run(
            [*shlex.split(args.sta), "scripts/check_views.tcl"], work / f"flat_{corner.lower()}_func.log",
            dict(environment, STEP="flat", CORNER=corner, MODE_SDC=f"constraints/{DESIGN}.func.sdc"),
            f"check_views: flat at {corner} done")
        reference = re.search(r"^reference (\S+) late ([-\d.]+) early ([-\d.]+)$", text, re.MULTILINE)
        if not reference:
            fail(f"no reference register in {work / f'flat_{corner.lower()}_func.log'}")
        late, early = float(reference.group(2)), float(reference.group(3))
        print(f"views: port budgets at {corner} count from {reference.group(1)}, {late:.2f} ps late, {early:.2f} ps early")
        flat = read_ports(text)
        constraints = work / f"top_{corner.lower()}.sdc"
        constraints.write_text(top_constraints((views / f"{DESIGN}.func.sdc").read_text(), late, early))
        model = read_ports(run(
            [*shlex.split(args.openroad), "scripts/check_views.tcl"], work / f"model_{corner.lower()}.log",
            dict(environment, STEP="model", CORNER=corner, MODEL=str(views / f"{DESIGN}_{corner.lower()}.lib"),
                 MODEL_EARLY=str(views / f"{DESIGN}_{corner.lower()}_early.lib"),
                 TOP_NETLIST=str(top), TOP_SDC=str(constraints)),
            f"check_views: model at {corner} done"))
        if len(flat) != len(expected) - 1 or len(model) != len(expected) - 1:
            fail(f"{len(flat)} ports timed flat and {len(model)} through the model at {corner}")
        for port in flat:
            group = group_of(port)
            for index, check in enumerate(("setup", "hold")):
                one, other = flat[port][index], model[port][index]
                key = (corner, group, check)
                if (one is None) != (other is None):
                    table[key] = "one only"
                elif one is not None and table.get(key) != "one only":
                    difference = other - one
                    if key not in table or abs(difference) > abs(table[key][0]):
                        table[key] = (difference, port, one, other)

    # Table the differences, model less flat, by corner and port group
    print(f"\n{'corner':6} {'port group':38} {'setup':>9} {'hold':>9}  worst setup and hold ports (flat, model slack in ps)")
    bad = []
    for corner in CORNERS:
        for group in GROUPS:
            cells = []
            worst = []
            for check in ("setup", "hold"):
                value = table.get((corner, group, check))
                if value is None:
                    cells.append("untimed")
                elif value == "one only":
                    cells.append("one only")
                    bad.append(f"{group} {check} at {corner}")
                else:
                    cells.append(f"{value[0]:+.2f}")
                    worst.append(f"{value[1]} ({value[2]:.2f}, {value[3]:.2f})")
                    if abs(value[0]) > args.tolerance:
                        bad.append(f"{group} {check} at {corner}")
            print(f"{corner:6} {group:38} {cells[0]:>9} {cells[1]:>9}  {', '.join(worst)}")
    print()
    judge(not bad, "models", f"every timed port within {args.tolerance:g} ps of flat timing at "
          f"{', '.join(CORNERS)}" if not bad else f"{len(bad)} port groups off: {'; '.join(bad[:6])}")

    if failures:
        fail(f"{len(failures)} checks failed: {', '.join(failures)}")
    print(f"PASS views: GDS, LEF, netlist, SDC and models of {views} read back")


if __name__ == "__main__":
    main()
