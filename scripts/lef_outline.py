#!/usr/bin/env python3
"""Cut a block abstract's obstructions to the die outline of its DEF."""

import argparse
import re
import sys
from pathlib import Path

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


def die_polygon(def_path):
    """The DIEAREA points in microns."""
    units = None
    with open(def_path) as lines:
        for line in lines:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
        else:
            sys.exit(f"lef_outline: no DIEAREA in {def_path}")
    if units is None:
        sys.exit(f"lef_outline: no UNITS ahead of DIEAREA in {def_path}")
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    return [(x / units, y / units) for x, y in points]


def slabs(polygon):
    """The rectilinear polygon as rectangles, one column between each pair of its x coordinates."""
    edges = [(polygon[i], polygon[(i + 1) % len(polygon)]) for i in range(len(polygon))]
    xs = sorted({x for x, _ in polygon})
    pieces = []
    for left, right in zip(xs, xs[1:]):
        middle = (left + right) / 2
        crossings = sorted(y1 for (x1, y1), (x2, y2) in edges
                           if y1 == y2 and min(x1, x2) < middle < max(x1, x2))
        for bottom, top in zip(crossings[0::2], crossings[1::2]):
            pieces.append((left, bottom, right, top))
    return pieces


def clip(rect, pieces):
    x1, y1, x2, y2 = rect
    for left, bottom, right, top in pieces:
        box = (max(x1, left), max(y1, bottom), min(x2, right), min(y2, top))
        if box[0] < box[2] and box[1] < box[3]:
            yield box


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract whose obstructions cover the bounding box")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF with the die outline")
    parser.add_argument("--open-layers", nargs="*", default=[], help="layers whose obstructions are dropped")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pieces = slabs(die_polygon(args.def_path))
    written = []
    in_obstruction = False
    layer = None
    cut = 0
    for line in Path(args.lef).read_text().splitlines():
        stripped = line.strip()
        if stripped == "OBS":
            in_obstruction = True
        elif in_obstruction and stripped == "END":
            in_obstruction = False
        elif in_obstruction and stripped.startswith("LAYER"):
            layer = stripped.split()[1]
            if layer in args.open_layers:
                continue
        elif in_obstruction and stripped.startswith("POLYGON"):
            sys.exit(f"lef_outline: {args.lef} has an obstruction polygon on {layer}, which this script does not cut")
        elif in_obstruction:
            match = RECT.match(line)
            if not match:
                sys.exit(f"lef_outline: cannot read obstruction line '{stripped}' in {args.lef}")
            if layer in args.open_layers:
                continue
            rect = tuple(float(value) for value in match.groups()[1:])
            boxes = list(clip(rect, pieces))
            cut += boxes != [rect]
            written += [f"{match.group(1)}RECT  {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} ;" for box in boxes]
            continue
        written.append(line)

    header = f"# Obstructions cut to the die outline of {Path(args.def_path).name} by scripts/lef_outline.py"
    at = 1 if written and written[0].startswith("#") else 0
    written.insert(at, header)
    Path(args.out).write_text("\n".join(written) + "\n")
    print(f"lef_outline: {cut} obstructions cut to the outline, layers left open: {' '.join(args.open_layers) or 'none'}")


if __name__ == "__main__":
    main()
