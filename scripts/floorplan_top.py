#!/usr/bin/env python3
"""Floorplan of riu_top: notched outline, slice seats and pin edges."""

import argparse
import gzip
import json
import math
import re
from pathlib import Path

# grids on which the ASAP7 sites and rows line up with the M5 and M4 tracks
X_GRID = 0.432
Y_GRID = 2.16

# margins
CORE_MARGIN = 2.16
SLICE_HALO = 2.16
PIN_MARGIN = 1.08
PIN_STRIP = 1.0

# The router takes the notch for an obstruction of wide metal, which M5 must keep 0.072 um from, so the pins on
# the notch floor stand two M5 pitches inside it.
NOTCH_PIN_GAP = 0.096

# The spine channel is planned at half density, because it also takes the repeaters of the slice buses.
CHANNEL_DENSITY = 0.5

# pin slots on every other track: (layer, pitch, offset, size along and across the edge)
VERTICAL_EDGE_LAYERS = [("M4", 0.048, 0.012, 0.084, 0.024), ("M6", 0.064, 0.016, 0.084, 0.032)]
HORIZONTAL_EDGE_LAYERS = [("M5", 0.048, 0.012, 0.084, 0.024)]
CLOCK_PIN = ("M7", 0.064, 0.016, 0.2, 0.032)

# the four seats, and the rows' orientations for pins on the slice's south edge
SEATS = {
    "u_slice0": ("west", "north"),
    "u_slice1": ("east", "north"),
    "u_slice2": ("west", "south"),
    "u_slice3": ("east", "south"),
}
ROW_ORIENTATION = {"north": "R0", "south": "MX"}

# pin edges by interface, west to east or south to north
WEST_EDGE = ["wr0_", "wr1_", "fence_"]
LEG_NORTH_EDGE = ["flit_", "ack_"]
LEG_SOUTH_EDGE = ["scan_", "rst_n", "reg_", "cmpl_"]

# the spine unit at the west end of the channel
INGRESS_UNIT = "u_ingress"


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-6) * grid, 4)


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


# netlist queries

def read_modules(netlist):
    text = Path(netlist).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    return {m.group(1): m.group(2) for m in
            re.finditer(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", text, re.S | re.M)}


def ports_of(body):
    ports = {}
    declaration = re.compile(
        r"\b(input|output|inout)\b\s*(?:(?:wire|logic|reg)\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
        r"((?:\\\S+|[A-Za-z_][\w$]*)(?:\s*,\s*(?!input\b|output\b|inout\b)(?:\\\S+|[A-Za-z_][\w$]*))*)")
    for match in declaration.finditer(body):
        direction, msb, lsb, names = match.groups()
        for name in re.split(r"\s*,\s*", names.strip()):
            if msb is None:
                ports[name] = (direction, [name])
            else:
                low, high = sorted((int(msb), int(lsb)))
                ports[name] = (direction, [f"{name}[{index}]" for index in range(low, high + 1)])
    return ports


def instances_of(body):
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M | re.S)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic", "supply0", "supply1"}
    return [(master, name.lstrip("\\")) for master, name in statement.findall(body) if master not in keywords]


def cell_areas(lef_files):
    areas = {}
    for lef in lef_files:
        opener = gzip.open if str(lef).endswith(".gz") else open
        with opener(lef, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                areas[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return areas


def unit_of(name):
    """First hierarchy name of a flattened instance, or None for logic that synthesis named itself."""
    parts = re.split(r"[./]", name, maxsplit=1)
    return parts[0] if len(parts) == 2 else None


def unit_areas(modules, top, areas):
    """Cell area of each instance below the top, summed by its first hierarchy name."""
    def module_area(module):
        total = 0.0
        for master, _ in instances_of(modules[module]):
            if master in modules:
                total += module_area(master)
            else:
                total += areas.get(master, 0.0)
        return total

    by_unit = {}
    unknown = set()
    for master, name in instances_of(modules[top]):
        if master in modules:
            area = module_area(master)
        elif master in areas:
            area = areas[master]
        else:
            unknown.add(master)
            continue
        unit = unit_of(name) or "unnamed"
        by_unit[unit] = by_unit.get(unit, 0.0) + area
    return by_unit, unknown


# slice abstract queries

def read_slice_lef(path, name="riu_slice"):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO\s+{name}\b(.*?)^END\s+{name}", text, re.S | re.M)
    if not macro:
        raise SystemExit(f"floorplan: no MACRO {name} in {path}")
    body = macro.group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"USE\s+(\w+)", pin.group(2))
        rects = [tuple(map(float, r)) for r in
                 re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
        pins[pin.group(1)] = (use.group(1) if use else "SIGNAL", rects)
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
    blocked = set(re.findall(r"LAYER\s+(\w+)", obstruction.group(1))) if obstruction else set()
    return width, height, pins, blocked


def signal_pin_edge(width, height, pins):
    edges = set()
    for use, rects in pins.values():
        if use in ("POWER", "GROUND"):
            continue
        for x1, y1, x2, y2 in rects:
            if y1 <= 0.01:
                edges.add("south")
            elif y2 >= height - 0.01:
                edges.add("north")
            elif x1 <= 0.01:
                edges.add("west")
            elif x2 >= width - 0.01:
                edges.add("east")
            else:
                edges.add("inside")
    return edges


# pins

def natural_key(bit):
    match = re.match(r"(.*?)\[(\d+)\]$", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, -1)


def edge_slots(start, end, layers):
    slots = []
    for layer, pitch, offset, along, across in layers:
        track = math.ceil((start - offset) / pitch)
        if track % 2:
            track += 1
        while offset + track * pitch <= end:
            slots.append((round(offset + track * pitch, 4), layer, along, across))
            track += 2
    return sorted(slots)


def spread(bits, slots):
    if len(bits) > len(slots):
        raise SystemExit(f"floorplan: {len(bits)} pins for {len(slots)} slots")
    if len(bits) == 1:
        return [slots[len(slots) // 2]]
    step = (len(slots) - 1) / (len(bits) - 1)
    return [slots[round(index * step)] for index in range(len(bits))]


def group_bits(ports, prefixes):
    bits = []
    for prefix in prefixes:
        names = sorted(name for name in ports if name == prefix or (prefix.endswith("_") and name.startswith(prefix)))
        if not names:
            raise SystemExit(f"floorplan: no port matches {prefix}")
        for name in names:
            bits += sorted(ports[name][1], key=natural_key)
    return bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="riu_top")
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.top not in modules:
        raise SystemExit(f"floorplan: no module {args.top} in {args.netlist}")
    body = modules[args.top]
    ports = ports_of(body)
    slices = sorted(name for master, name in instances_of(body) if master == "riu_slice")
    if slices != sorted(SEATS):
        raise SystemExit(f"floorplan: slice instances {slices}, expected {sorted(SEATS)}")

    # slice abstract
    slice_width, slice_height, slice_pins, slice_blocked = read_slice_lef(args.slice_lef)
    edges = signal_pin_edge(slice_width, slice_height, slice_pins)
    if edges != {"south"}:
        raise SystemExit(f"floorplan: slice signal pins on {sorted(edges)}, expected the south edge only")
    clock_rects = slice_pins["core_clk"][1]
    clock_x = (clock_rects[0][0] + clock_rects[0][2]) / 2

    # spine area by unit
    areas = cell_areas(args.cell_lef)
    by_unit, unknown = unit_areas(modules, args.top, areas)
    unknown.discard("riu_slice")
    if unknown:
        raise SystemExit(f"floorplan: no LEF size for {sorted(unknown)}")
    spine_area = sum(by_unit.values())
    if by_unit.get(INGRESS_UNIT, 0.0) == 0.0:
        raise SystemExit(f"floorplan: no cells found under {INGRESS_UNIT}")

    # Synthesis names only the registers after their unit, so the unnamed logic is divided among the units
    # in proportion.
    named_area = spine_area - by_unit.get("unnamed", 0.0)
    ingress_area = by_unit[INGRESS_UNIT] * spine_area / named_area

    # columns: the vertical channel between slices of a row is their two halos, with no rows in it
    west_x = CORE_MARGIN
    column_channel = 2 * SLICE_HALO
    east_x = snap_up(west_x + slice_width + column_channel, X_GRID)
    column_channel = round(east_x - west_x - slice_width, 4)
    notch_x = snap_up(east_x + slice_width + CORE_MARGIN, X_GRID)
    leg_width = snap_up(notch_x / 3, X_GRID)
    die_width = round(notch_x + leg_width, 4)

    # spine channel: enough rows for the ingress and its repeaters, and enough edge for the west pins
    channel_length = notch_x - CORE_MARGIN
    slice_signal_bits = sum(1 for use, _ in slice_pins.values() if use == "SIGNAL")
    repeater_area = len(slices) * slice_signal_bits * areas["BUFx4_ASAP7_75t_R"]
    channel_for_cells = (ingress_area + repeater_area) / (CHANNEL_DENSITY * channel_length) + 2 * SLICE_HALO
    west_bits = group_bits(ports, WEST_EDGE)
    slots_per_um = len(edge_slots(0.0, 100.0, VERTICAL_EDGE_LAYERS)) / 100.0
    channel_for_pins = len(west_bits) / slots_per_um + 2 * PIN_MARGIN
    south_y = CORE_MARGIN
    north_y = snap_up(south_y + slice_height + max(channel_for_cells, channel_for_pins), Y_GRID)
    spine_channel = round(north_y - south_y - slice_height, 4)
    die_height = snap_up(north_y + slice_height + CORE_MARGIN, Y_GRID)
    notch_y = north_y

    die = [0, 0, die_width, 0, die_width, notch_y, notch_x, notch_y, notch_x, die_height, 0, die_height]
    inset = CORE_MARGIN
    core = [inset, inset, die_width - inset, inset, die_width - inset, notch_y - inset,
            notch_x - inset, notch_y - inset, notch_x - inset, die_height - inset, inset, die_height - inset]

    # seats
    seats = {}
    for name, (column, row) in SEATS.items():
        x = west_x if column == "west" else east_x
        y = south_y if row == "south" else north_y
        orientation = ROW_ORIENTATION[row]
        pin_edge_y = y + (slice_height if orientation == "MX" else 0.0)
        seats[name] = {"x": x, "y": y, "orientation": orientation,
                       "clock_pin": [round(x + clock_x, 4), round(pin_edge_y, 4)]}

    # pins
    channel_low = south_y + slice_height
    placements = []
    slots = edge_slots(channel_low + PIN_MARGIN, north_y - PIN_MARGIN, VERTICAL_EDGE_LAYERS)
    for bit, (y, layer, along, across) in zip(west_bits, spread(west_bits, slots)):
        placements.append((bit, layer, along / 2, y, along, across))

    leg_low, leg_high = notch_x + PIN_MARGIN, die_width - PIN_MARGIN
    north_bits = group_bits(ports, LEG_NORTH_EDGE)
    slots = edge_slots(leg_low, leg_high, HORIZONTAL_EDGE_LAYERS)
    for bit, (x, layer, along, across) in zip(north_bits, spread(north_bits, slots)):
        placements.append((bit, layer, x, notch_y - NOTCH_PIN_GAP - along / 2, across, along))

    # core_clk sits on M7 at the middle of the leg, where the clock trunk starts north
    layer, pitch, offset, along, across = CLOCK_PIN
    clock_pin_x = snap((notch_x + die_width) / 2 - offset, 2 * pitch) + offset
    placements.append(("core_clk", layer, round(clock_pin_x, 4), along / 2, across, along))
    south_bits = group_bits(ports, LEG_SOUTH_EDGE)
    slots = [slot for slot in edge_slots(leg_low, leg_high, HORIZONTAL_EDGE_LAYERS)
             if abs(slot[0] - clock_pin_x) > 0.5]
    for bit, (x, layer, along, across) in zip(south_bits, spread(south_bits, slots)):
        placements.append((bit, layer, x, along / 2, across, along))

    placed = {bit for bit, *_ in placements}
    every_bit = {bit for _, bits in ports.values() for bit in bits}
    if placed != every_bit:
        raise SystemExit(f"floorplan: ports without an edge: {sorted(every_bit - placed)[:8]}")

    # outputs
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    def numbers(values):
        return " ".join(f"{value:g}" for value in values)

    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = {numbers(die)}\n"
        f"export CORE_AREA = {numbers(core)}\n"
        f"export MACRO_ROWS_HALO_X = {SLICE_HALO}\n"
        f"export MACRO_ROWS_HALO_Y = {SLICE_HALO}\n")

    lines = ["# slice seats"]
    for name, seat in seats.items():
        lines.append(f"place_macro -macro_name {name} -location {{{seat['x']} {seat['y']}}} "
                     f"-orientation {seat['orientation']} -exact")
    missing = [layer for layer in ("M1", "M2", "M3", "M4", "M5") if layer not in slice_blocked]
    if missing:
        lines += ["", "# The abstract leaves these layers open, so the top keeps off them over the slices, all but",
                  "# the strip along the pin edge.",
                  "set block [ord::get_db_block]", "set tech [ord::get_db_tech]",
                  "set units [$block getDbUnitsPerMicron]"]
        for name, seat in seats.items():
            box = [seat["x"], seat["y"], seat["x"] + slice_width, seat["y"] + slice_height]
            if seat["orientation"] == "R0":
                box[1] += PIN_STRIP
            else:
                box[3] -= PIN_STRIP
            for layer in missing:
                lines.append(f"odb::dbObstruction_create $block [$tech findLayer {layer}] "
                             + " ".join(f"[expr {{round({v} * $units)}}]" for v in box))
    (out / "macros.tcl").write_text("\n".join(lines) + "\n")

    lines = ["# pins by edge"]
    for bit, layer, x, y, width, height in placements:
        lines.append(f"place_pin -pin_name {{{bit}}} -layer {layer} -location {{{x:.4f} {y:.4f}}} "
                     f"-pin_size {{{width} {height}}}")
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")

    leg = [notch_x, CORE_MARGIN, die_width - CORE_MARGIN, notch_y - CORE_MARGIN]
    channel = [CORE_MARGIN, channel_low + SLICE_HALO, notch_x, north_y - SLICE_HALO]
    (out / "spine_areas.tcl").write_text(
        "# spine areas, for the placement report\n"
        f"set leg_box {{{numbers(leg)}}}\n"
        f"set channel_box {{{numbers(channel)}}}\n")

    summary = {
        "die": {"width": die_width, "height": die_height, "polygon": die},
        "core": {"polygon": core},
        "notch": {"x": notch_x, "y": notch_y, "width": round(die_width - notch_x, 4),
                  "height": round(die_height - notch_y, 4)},
        "leg": {"x": notch_x, "width": round(die_width - notch_x, 4), "height": notch_y},
        "column_channel": column_channel,
        "spine_channel": {"y": channel_low, "height": spine_channel,
                          "for_cells": round(channel_for_cells, 2), "for_pins": round(channel_for_pins, 2)},
        "slice": {"width": slice_width, "height": slice_height, "clock_x": clock_x, "lef": args.slice_lef},
        "seats": seats,
        "area_um2": {"spine": round(spine_area, 1), "ingress": round(ingress_area, 1),
                     "repeaters": round(repeater_area, 1),
                     "units": {unit: round(area, 1) for unit, area in sorted(by_unit.items())}},
        "pins": {"west": len(west_bits), "leg_north": len(north_bits), "leg_south": len(south_bits) + 1,
                 "core_clk": [round(clock_pin_x, 4), 0.0]},
    }
    (out / "floorplan.json").write_text(json.dumps(summary, indent=2) + "\n")
    print(f"floorplan: die {die_width} x {die_height} um, notch {summary['notch']['width']} x "
          f"{summary['notch']['height']} um, spine channel {spine_channel} um, column channel {column_channel} um")


if __name__ == "__main__":
    main()
