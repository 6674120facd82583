#!/usr/bin/env python3
"""Limonite-MAP ECO: routed nets whose wires cross placed cells on the layers that cells use inside"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def segments(route, layers):
    """Boxes of a DEF route's wires and vias on the given layers, as (xmin, ymin, xmax, ymax)"""
    boxes = []
    for part in re.split(r"\bNEW\b", route):
        tokens = part.split()
        if not tokens:
            continue
        layer = tokens[0]
        level = int(layer[1:]) if re.fullmatch(r"M\d+", layer) else None
        points = []
        previous = None
        for match in POINT.finditer(part):
            x, y = match.groups()
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            points.append((x, y))
            previous = (x, y)
        if layer in layers:
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                boxes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            if len(points) == 1:
                boxes.append((*points[0], *points[0]))
        # A via at the route's last point lands on this layer and the one above
        via = re.search(r"\)\s+([A-Za-z_]\S*)\s*$", part.strip().rstrip(";").strip())
        if via and points and level is not None and (f"M{level}" in layers or f"M{level + 1}" in layers):
            if not via.group(1).startswith("RECT"):
                boxes.append((*points[-1], *points[-1]))
    return boxes


def main():
    parser = argparse.ArgumentParser(description="List the routed nets whose wires cross given cells")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cells", required=True,
                        help="one cell or box a line: name xmin ymin xmax ymax in database units, then optionally the "
                        "layers to test for that box alone")
    parser.add_argument("--layers", nargs="+", default=["M1", "M2"])
    parser.add_argument("--margin", type=int, default=50, help="database units added around each cell")
    parser.add_argument("--output", required=True, help="the crossing nets, one a line")
    args = parser.parse_args()

    cells = []
    for line in open(args.cells):
        name, *fields = line.split()
        if len(fields) < 4:
            sys.exit(f"overlaps: cannot read the line {line.strip()!r} of {args.cells}")
        xmin, ymin, xmax, ymax = map(int, fields[:4])
        layers = frozenset(fields[4:]) or frozenset(args.layers)
        cells.append((name, xmin - args.margin, ymin - args.margin, xmax + args.margin, ymax + args.margin, layers))
    if not cells:
        sys.exit("overlaps: no cells given")

    # Read each routed net of the NETS section and test its boxes against the cells
    text = open(args.def_file).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"overlaps: {args.def_file} has no NETS section")
    crossing = set()
    routed = 0
    for entry in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = entry.split(None, 1)[0]
        found = re.search(r"\+ (?:ROUTED|FIXED|COVER)\s(.*)", entry, re.S)
        if not found:
            continue
        routed += 1
        route = found.group(1).split(" + ")[0]
        for layers in {cell[5] for cell in cells}:
            boxes = segments(route, layers)
            if any(xmin <= cx2 and xmax >= cx1 and ymin <= cy2 and ymax >= cy1
                   for xmin, ymin, xmax, ymax in boxes
                   for _, cx1, cy1, cx2, cy2, cell_layers in cells if cell_layers == layers):
                crossing.add(name)
                break
    with open(args.output, "w") as output:
        output.writelines(f"{name}\n" for name in sorted(crossing))
    print(f"overlaps: {routed} routed nets read, {len(crossing)} cross the {len(cells)} cells on {', '.join(sorted(set().union(*(cell[5] for cell in cells))))}")


if __name__ == "__main__":
    main()
