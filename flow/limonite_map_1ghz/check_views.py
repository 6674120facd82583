#!/usr/bin/env python3
# Limonite-MAP 1 GHz grade views read back

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
import check_views  # noqa: E402

GRADE_TCL = "flow/limonite_map_1ghz/check_views.tcl"
GRADE_SDC = {f"constraints/{check_views.DESIGN}.{mode}.sdc": f"constraints/{check_views.DESIGN}_1ghz.{mode}.sdc"
             for mode in check_views.MODES}
released_run = check_views.run


def run(command, log, environment=None, marker=None):
    """Run the released check's sessions under the grade's settings and with its mode SDCs."""
    command = [GRADE_TCL if part == "scripts/check_views.tcl" else part for part in command]
    environment = dict(environment or {})
    if environment.get("MODE_SDC") in GRADE_SDC:
        environment["MODE_SDC"] = GRADE_SDC[environment["MODE_SDC"]]
    return released_run(command, log, environment, marker)


def plant_strap(path):
    """Print the LEF with the first VDD shape moved east by 0.108 um, one strap track of M9."""
    lines = pathlib.Path(path).read_text().splitlines()
    inside = False
    for index, line in enumerate(lines):
        if line == "  PIN VDD":
            inside = True
        elif inside and line.split()[:1] == ["RECT"]:
            words = line.split()
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            lines[index] = line.replace(" ".join(words[1:5]), f"{x0 + 0.108:.3f} {y0:.3f} {x1 + 0.108:.3f} {y1:.3f}")
            break
    else:
        check_views.fail(f"{path} has no VDD shape to move")
    print("\n".join(lines))


def compare(lef, released):
    """Hold the grade's LEF to the released one: size, every pin and every supply shape."""
    print(f"views: comparing {lef} with {released}")
    macro, width, height, pins = check_views.read_lef(lef)
    released_macro, released_width, released_height, released_pins = check_views.read_lef(released)
    check_views.judge(macro == released_macro and abs(width - released_width) < 0.0005 and abs(height - released_height) < 0.0005,
                      "released lef size", f"{macro} {width:.3f} x {height:.3f} um, released {released_macro} "
                      f"{released_width:.3f} x {released_height:.3f} um")
    for kind, uses in (("pins", ("SIGNAL", "CLOCK")), ("supply", ("POWER", "GROUND"))):
        names = sorted(name for name, (use, _) in {**pins, **released_pins}.items() if use in uses)
        differ = [name for name in names if name not in pins or name not in released_pins
                  or pins[name][0] != released_pins[name][0] or sorted(pins[name][1]) != sorted(released_pins[name][1])]
        shapes = sum(len(pins[name][1]) for name in names if name in pins)
        check_views.judge(not differ, f"released lef {kind}", f"{len(names)} {kind} with {shapes} shapes, "
                          + ("each as released" if not differ else f"{len(differ)} differ, such as {', '.join(differ[:4])}"))


def main():
    parser = argparse.ArgumentParser(description="Read the grade's views back and compare its LEF with a released LEF",
                                     add_help=False)
    parser.add_argument("--released-lef")
    parser.add_argument("--plant-strap", metavar="LEF")
    args, rest = parser.parse_known_args()
    if args.plant_strap:
        plant_strap(args.plant_strap)
        return
    if not args.released_lef or not pathlib.Path(args.released_lef).is_file():
        check_views.fail(f"no released LEF to compare with: {args.released_lef}")
    views = pathlib.Path(rest[rest.index("--views") + 1]) if "--views" in rest else pathlib.Path(f"build/{check_views.DESIGN}_1ghz/views")
    lef = views / f"{check_views.DESIGN}.lef"
    if not lef.is_file():
        check_views.fail(f"missing {lef}")
    print(f"views: the grade's mode SDCs ({', '.join(GRADE_SDC.values())}) stand in for the released ones")
    compare(lef, args.released_lef)
    check_views.run = run
    sys.argv = [sys.argv[0], *rest]
    check_views.main()


if __name__ == "__main__":
    main()
