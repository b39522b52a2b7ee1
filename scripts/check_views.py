#!/usr/bin/env python3
"""Hold the top's abstract, and the Liberty views of both levels, to the routed layout and its own timing."""

import argparse
import bisect
import csv
import re
import sys
import time
from pathlib import Path

# A view that follows the layout lands within about a picosecond of it, the error of reading its tables at
# zero slew and at the stated load between two of their points. 5 ps stays under the 8 ps hold uncertainty,
# whereas 5% of a 700 ps clock-to-output arc would let 35 ps through.
TOLERANCE_PS = 5.0

# Liberty arcs of each check, as (timing_type, early group, tables)
ARCS = {
    "setup": ("setup_rising", None, {"rise": "rise_constraint", "fall": "fall_constraint"}),
    "hold": ("hold_rising", None, {"rise": "rise_constraint", "fall": "fall_constraint"}),
    "output_max": ("rising_edge", False, {"rise": "cell_rise", "fall": "cell_fall"}),
    "output_min": ("rising_edge", True, {"rise": "cell_rise", "fall": "cell_fall"}),
}

failures = []


def report(passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {text}")
    if not passed:
        failures.append(text)


# LEF and DEF

def read_lef(path):
    """SIZE, pins as {name: [(layer, rect)]} and obstructions as [(layer, rect)]."""
    size = None
    pins = {}
    obstructions = []
    pin = None
    in_obstruction = False
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            if words[0] == "POLYGON":
                coordinates = [float(value) for value in words[1:]]
                rect = (min(coordinates[0::2]), min(coordinates[1::2]), max(coordinates[0::2]), max(coordinates[1::2]))
            else:
                rect = tuple(float(value) for value in words[1:5])
            if in_obstruction:
                obstructions.append((layer, rect))
            elif pin is not None:
                pins[pin].append((layer, rect))
    return size, pins, obstructions


def read_def(path):
    """Die polygon, pins as {name: [(layer, rect)]} and special wires as [(net, layer, rect)], in microns."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    point = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
    die = [(int(x) / units, int(y) / units) for x, y in re.findall(point, re.search(r"DIEAREA([^;]*);", text).group(1))]
    if len(die) == 2:
        (x1, y1), (x2, y2) = die
        die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        words = entry.split()
        if not words or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        pins[name] = []
        # A pin may have several ports, each with its own shapes and place.
        for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
            shapes = re.findall(r"\+ LAYER (\S+)(?: \+ MASK \d+)? " + point + r"\s*" + point, port)
            placed = re.search(r"\+ (?:FIXED|PLACED|COVER) " + point + r" (\S+)", port)
            if not placed:
                continue
            if placed.group(3) != "N":
                sys.exit(f"check_views: pin {name} is placed {placed.group(3)}, and only N is read")
            x0, y0 = int(placed.group(1)), int(placed.group(2))
            pins[name] += [(layer, ((x0 + int(a)) / units, (y0 + int(b)) / units, (x0 + int(c)) / units, (y0 + int(d)) / units))
                           for layer, a, b, c, d in shapes]

    # Wires of the special nets; a via alone has one point and gives none.
    wires = []
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.split()
        if not words or words[0] != "-":
            continue
        net = words[1]
        for segment in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\b", entry)[1:]:
            layer, width = segment.split()[:2]
            half = int(width) / 2
            previous = None
            for x, y in re.findall(point, segment):
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                # Special wires end flush with their points and spread half their width across.
                if previous is not None:
                    across_x = half if x == previous[0] else 0
                    across_y = half if y == previous[1] else 0
                    x1, y1 = min(previous[0], x) - across_x, min(previous[1], y) - across_y
                    x2, y2 = max(previous[0], x) + across_x, max(previous[1], y) + across_y
                    wires.append((net, layer, (x1 / units, y1 / units, x2 / units, y2 / units)))
                previous = (x, y)
    return die, pins, wires


def pieces(polygon):
    """A rectilinear polygon as rectangles, one column between each pair of its x coordinates."""
    edges = [(polygon[i], polygon[(i + 1) % len(polygon)]) for i in range(len(polygon))]
    xs = sorted({x for x, _ in polygon})
    boxes = []
    for left, right in zip(xs, xs[1:]):
        middle = (left + right) / 2
        crossings = sorted(y1 for (x1, y1), (x2, y2) in edges if y1 == y2 and min(x1, x2) < middle < max(x1, x2))
        boxes += [(left, bottom, right, top) for bottom, top in zip(crossings[0::2], crossings[1::2])]
    return boxes


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def union_area(rects):
    """Area of a union of rectangles, by columns between their x edges."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0.0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def inside(rect, boxes, slack=0.0005):
    """Whether rect lies within the union of boxes."""
    clipped = [(max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3])) for box in boxes]
    clipped = [box for box in clipped if box[0] < box[2] and box[1] < box[3]]
    area = (rect[2] - rect[0]) * (rect[3] - rect[1])
    return union_area(clipped) >= area - slack * max(rect[2] - rect[0], rect[3] - rect[1])


def check_lef(args):
    size, lef_pins, obstructions = read_lef(args.lef)
    die, def_pins, wires = read_def(args.def_path)
    width = max(x for x, _ in die) - min(x for x, _ in die)
    height = max(y for _, y in die) - min(y for _, y in die)

    report(size is not None and abs(size[0] - width) < 0.001 and abs(size[1] - height) < 0.001,
           f"size LEF {size} against DEF die {width:g} x {height:g} um")

    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    report(not missing and not extra,
           f"pin names: {len(lef_pins)} in the LEF, {len(def_pins)} in the DEF"
           + (f", missing {' '.join(missing[:8])}" if missing else "") + (f", extra {' '.join(extra[:8])}" if extra else ""))

    wrong = []
    moved = []
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_layers = sorted({layer for layer, _ in lef_pins[name]})
        def_layers = sorted({layer for layer, _ in def_pins[name]})
        if lef_layers != def_layers:
            wrong.append(f"{name} ({' '.join(lef_layers)} against {' '.join(def_layers)})")
            continue
        for layer in def_layers:
            ours = sorted(rect for shape_layer, rect in lef_pins[name] if shape_layer == layer)
            theirs = sorted(rect for shape_layer, rect in def_pins[name] if shape_layer == layer)
            if len(ours) != len(theirs) or any(max(abs(a - b) for a, b in zip(p, q)) > 0.001 for p, q in zip(ours, theirs)):
                moved.append(f"{name} on {layer}")
    report(not wrong, "pin layers" + (f": {'; '.join(wrong[:8])}" if wrong else f" agree for {len(def_pins)} pins"))
    report(not moved, "pin shapes" + (f" differ: {'; '.join(moved[:8])}" if moved else " agree with the DEF"))

    # notch: inside the bounding box and outside the die, on every layer
    outline = pieces(die)
    bounding = (min(x for x, _ in die), min(y for _, y in die), max(x for x, _ in die), max(y for _, y in die))
    notch = subtract(bounding, outline)
    intruders = [f"{layer} {rect}" for layer, rect in obstructions if any(overlap(rect, cut) > 0 for cut in notch)]
    intruders += [f"pin {name} {layer} {rect}" for name, shapes in lef_pins.items() for layer, rect in shapes
                  if any(overlap(rect, cut) > 0 for cut in notch)]
    area = sum((cut[2] - cut[0]) * (cut[3] - cut[1]) for cut in notch)
    report(not intruders, f"notch ({area:g} um2) free on every layer" + (f": {'; '.join(intruders[:6])}" if intruders else ""))

    # blocked layers: obstructed over the whole outline
    die_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in outline)
    for layer in args.blocked_layers:
        rects = [(max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3]))
                 for shape_layer, rect in obstructions if shape_layer == layer for box in outline]
        covered = union_area([rect for rect in rects if rect[0] < rect[2] and rect[1] < rect[3]])
        report(abs(covered - die_area) < 0.01, f"obstruction on {layer} covers {covered:g} of {die_area:g} um2")

    # open layers: every shape of the routed supply there is one of the LEF's pin shapes
    for layer in args.open_layers:
        blocked = [rect for shape_layer, rect in obstructions if shape_layer == layer]
        shapes = [(net, rect) for net, wire_layer, rect in wires if wire_layer == layer]
        hidden = [f"{net} {rect}" for net, rect in shapes
                  if not inside(rect, [pin_rect for pin_layer, pin_rect in lef_pins.get(net, []) if pin_layer == layer])]
        report(not blocked and not hidden,
               f"{layer} left open, {len(shapes)} supply shapes all within the pins"
               + (f"; {len(blocked)} obstructions" if blocked else "") + (f"; outside: {'; '.join(hidden[:4])}" if hidden else ""))


def subtract(box, boxes):
    """box less the union of boxes, as rectangles."""
    remaining = [box]
    for cut in boxes:
        next_remaining = []
        for rect in remaining:
            if overlap(rect, cut) == 0:
                next_remaining.append(rect)
                continue
            x1, y1, x2, y2 = rect
            cx1, cy1, cx2, cy2 = max(x1, cut[0]), max(y1, cut[1]), min(x2, cut[2]), min(y2, cut[3])
            for piece in ((x1, y1, cx1, y2), (cx2, y1, x2, y2), (cx1, y1, cx2, cy1), (cx1, cy2, cx2, y2)):
                if piece[0] < piece[2] and piece[1] < piece[3]:
                    next_remaining.append(piece)
        remaining = next_remaining
    return remaining


# Liberty

def parse_liberty(path):
    """Liberty as nested groups: {'name', 'args', 'attributes', 'groups'}."""
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = {"name": "root", "args": [], "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            stack[-1]["attributes"][name] = tokens[position + 2].strip('"')
            position += 3
            continue
        if following == "(":
            end = tokens.index(")", position)
            values = [value.strip('"') for value in tokens[position + 2:end] if value != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = {"name": name, "args": values, "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1]["attributes"].setdefault(name, values)
            continue
        position += 1
    return root


def numbers(values):
    return [[float(value) for value in row.split(",")] for row in values]


def interpolate(axis, table, value):
    if len(axis) == 1:
        return table[0]
    at = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    fraction = (value - axis[at]) / (axis[at + 1] - axis[at])
    return table[at] + fraction * (table[at + 1] - table[at])


def lookup(templates, table, first, second):
    """A table at (first, second) along its template's variables, read linearly between its points."""
    rows = numbers(table["attributes"]["values"])
    if len(rows) == 1 and len(rows[0]) == 1:
        return rows[0][0]
    template = templates[table["args"][0]]
    index_1 = numbers(table["attributes"].get("index_1") or template["attributes"]["index_1"])[0]
    variables = [template["attributes"].get("variable_1"), template["attributes"].get("variable_2")]
    inputs = {"input_net_transition": first, "related_pin_transition": first,
              "total_output_net_capacitance": second, "constrained_pin_transition": second}
    if len(rows) == 1:
        return interpolate(index_1, rows[0], inputs[variables[0]])
    index_2 = numbers(table["attributes"].get("index_2") or template["attributes"]["index_2"])[0]
    column = [interpolate(index_2, row, inputs[variables[1]]) for row in rows]
    return interpolate(index_1, column, inputs[variables[0]])


def view_pins(lib_path):
    """The view's templates and its pins by name, with bus bits expanded, and the names of its clock pins."""
    root = parse_liberty(lib_path)
    library = root["groups"][0]
    templates = {group["args"][0]: group for group in library["groups"] if group["name"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["name"] == "cell"]
    if len(cells) != 1:
        return templates, None, None
    pins = {}
    for group in cells[0]["groups"]:
        if group["name"] == "pin":
            pins[group["args"][0]] = group
        elif group["name"] == "bus":
            # A bit takes the bus's direction where it states none of its own.
            for bit in group["groups"]:
                if bit["name"] == "pin":
                    bit["attributes"] = {**group["attributes"], **bit["attributes"]}
                    pins[bit["args"][0]] = bit
    clocks = {name for name, pin in pins.items() if pin["attributes"].get("clock") == "true"}
    return templates, pins, clocks


def view_value(templates, pin, arc, edge, args):
    """The view's figure for one arc and edge, read as the check reads it, or None where it has no table."""
    timing_type, early, tables = ARCS[arc]
    groups = [group for group in pin["groups"] if group["name"] == "timing"
              and group["attributes"].get("timing_type") == timing_type
              and group["attributes"].get("related_pin") == args.clock
              and (early is None or ("sdf_cond" in group["attributes"]) == early)]
    values = [lookup(templates, table, 0.0, load(pin, edge, args.load))
              for group in groups for table in group["groups"] if table["name"] == tables[edge]]
    if not values:
        return None
    # The model leaves the on-chip variation off its clock-to-output arcs and keeps it in its checks,
    # so the integrator's cell derate, the same as the SDC's, applies to the former only.
    scale = {"output_max": 1 + args.derate, "output_min": 1 - args.derate}.get(arc, 1.0)
    return (min(values) if arc == "output_min" else max(values)) * scale


def margin(arc, difference):
    """Difference turned so that a negative figure is optimistic: a check or a late delay that the view makes
    smaller than the routed level, or an early delay that it makes larger."""
    return -difference if arc == "output_min" else difference


def check_liberty(args):
    compared = []
    sessions = 0.0
    for corner, lib_path in args.lib:
        arcs_path = dict(args.arcs).get(corner)
        if arcs_path is None:
            report(False, f"liberty {args.level} {corner}: no port timing of the routed level given")
            continue
        templates, pins, clocks = view_pins(lib_path)
        if pins is None:
            report(False, f"liberty {args.level} {corner}: not one cell in {lib_path}")
            continue
        with open(arcs_path) as lines:
            text = lines.read().splitlines()
        for line in text:
            found = re.match(r"# (\d+) items in (\d+) s$", line)
            if found:
                sessions += float(found.group(2))
        rows = list(csv.DictReader([line for line in text if not line.startswith("#")], delimiter="\t"))
        if not rows or not any(re.match(r"# \d+ items in", line) for line in text):
            report(False, f"liberty {args.level} {corner}: {arcs_path} has no items or did not end")
            continue

        # Every port of the view but its clock is timed on the routed level, and no other.
        routed_ports = {row["port"] for row in rows}
        view_ports = set(pins) - clocks
        missing = sorted(view_ports - routed_ports)
        extra = sorted(routed_ports - view_ports)
        report(not missing and not extra,
               f"liberty {args.level} {corner}: {len(view_ports)} ports in the view, {len(routed_ports)} timed on the routed level"
               + (f", not timed: {' '.join(missing[:8])}" if missing else "")
               + (f", not in the view: {' '.join(extra[:8])}" if extra else ""))

        neither = 0
        for row in rows:
            name, arc, edge = row["port"], row["arc"], row["edge"]
            label = f"liberty {args.level} {corner} {name} {arc} {edge}"
            pin = pins.get(name)
            if pin is None:
                continue
            view = view_value(templates, pin, arc, edge, args)
            if row["ps"] == "none":
                if view is None:
                    neither += 1
                else:
                    report(False, f"{label}: view {view:.2f} ps, and the routed level has no such path")
                continue
            routed = float(row["ps"])
            if view is None:
                report(False, f"{label}: no {ARCS[arc][0]} {edge} arc in the view, routed {routed:.2f} ps "
                              f"({row['startpoint']} to {row['endpoint']})")
                continue
            difference = view - routed
            text_item = (f"{label}: view {view:.2f} ps, routed {routed:.2f} ps, {difference:+.2f} ps "
                         f"({row['startpoint']} to {row['endpoint']})")
            if abs(difference) > args.tolerance:
                report(False, text_item)
            compared.append((name.split("[")[0], margin(arc, difference), abs(difference), corner, text_item))
        items = len(rows)
        report(True, f"liberty {args.level} {corner}: {items} items, "
                     f"{items - neither} with a path on the routed level, {neither} with no path and no arc in the view")

    # Worst items of each port group, the most optimistic first
    groups = sorted({group for group, *_ in compared})
    print(f"worst items by port group, {args.level}: margin is view less routed, turned so that a negative figure "
          f"is optimistic; each item must lie within {args.tolerance:g} ps either way")
    for group in groups:
        items = sorted((item for item in compared if item[0] == group), key=lambda item: item[1])
        failed = sum(1 for item in items if item[2] > args.tolerance)
        widest = max(item[2] for item in items)
        print(f"  {group}: {len(items)} items, {failed} outside, least margin {items[0][1]:+.2f} ps, "
              f"widest difference {widest:.2f} ps")
        for item in items[:args.worst]:
            print(f"    {item[4]}")
    print(f"liberty {args.level}: {len(compared)} items compared, routed timing sessions {sessions:.0f} s")


def load(pin, edge, external):
    """What the model's output tables see: its own port wire and the external load."""
    own = pin["attributes"].get(f"{edge}_capacitance", pin["attributes"].get("capacitance", "0"))
    return float(own) + external if pin["attributes"].get("direction") == "output" else 0.0


def pair(text):
    corner, _, path = text.partition("=")
    if not path:
        raise argparse.ArgumentTypeError(f"expected CORNER=FILE, got {text}")
    return corner, path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", choices=["lef", "liberty"], help="one half of the check")
    parser.add_argument("--lef")
    parser.add_argument("--def", dest="def_path", help="routed DEF of the top")
    parser.add_argument("--blocked-layers", nargs="*", default=[], help="layers obstructed over the whole outline")
    parser.add_argument("--open-layers", nargs="*", default=[], help="layers with pins and no obstruction")
    parser.add_argument("--lib", type=pair, nargs="*", default=[], help="CORNER=Liberty view")
    parser.add_argument("--arcs", type=pair, nargs="*", default=[], help="CORNER=port timing from scripts/port_arcs.tcl")
    parser.add_argument("--level", default="riu_top", help="name of the level, for the report")
    parser.add_argument("--worst", type=int, default=3, help="items listed for each port group")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--load", type=float, default=10.0, help="external load on each output, fF")
    parser.add_argument("--derate", type=float, default=0.05, help="on-chip variation on cell and net delays")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="ps")
    args = parser.parse_args()
    started = time.monotonic()

    if args.only in (None, "lef"):
        if not args.lef or not args.def_path:
            report(False, "lef: --lef and --def are needed")
        else:
            for path in (args.lef, args.def_path):
                if not Path(path).is_file():
                    report(False, f"lef: {path} is missing")
                    break
            else:
                check_lef(args)
    if args.only in (None, "liberty"):
        missing = [path for _, path in args.lib + args.arcs if not Path(path).is_file()]
        if not args.lib or missing:
            report(False, "liberty: " + (f"missing {' '.join(missing)}" if missing else "no view given"))
        else:
            check_liberty(args)

    print(f"check_views: {args.level}, {len(failures)} failed, {time.monotonic() - started:.0f} s")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
