#!/usr/bin/env python3
"""Slice floorplan: die, SRAM columns and pins, from the synthesized netlist."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054

# track grids of the pin and SRAM pin layers, offset and pitch in um
TRACKS = {"M3": (0.009, 0.036), "M4": (0.012, 0.048), "M5": (0.012, 0.048)}
PIN_WIDTH = {"M3": 0.018, "M5": 0.024}
PIN_DEPTH = 0.3
PIN_LAYERS = ("M3", "M5")

# Pins west to east. Items come in from the ingress at the west end of the
# spine, and flits leave for the merge in the leg at the east end.
PIN_ORDER = [
    "slice_id", "rst_n", "in_valid", "in_kind", "in_page", "in_entry",
    "sweep_done", "dir_valid", "dir_entry", "rb_req", "rb_addr", "rb_ack",
    "rb_rdata", "scan_en", "flit_credit", "flit_valid", "flit_last",
    "flit_done", "flit_data",
]
CLOCK = "core_clk"
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"

# half the space kept free on each side of the clock pin, um
CLOCK_CLEARANCE = 0.5


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def read_lef(paths):
    """Sizes of every macro, and for each one the sides that hold signal pins."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        use = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pin_x": []}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                use = "SIGNAL"
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "RECT" and use == "SIGNAL":
                macros[name]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
            elif pin and words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return macros


def read_netlist(path, top):
    """Ports and instances of the top module of a flat gate netlist."""
    text = Path(path).read_text()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"floorplan: module {top} not found in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        direction = match.group(1)
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
        low = min(int(match.group(3)), int(match.group(4))) if match.group(2) else None
        for name in match.group(5).split(","):
            ports.append({"name": name.strip(), "direction": direction, "width": width, "low": low})
    instances = []
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        master, name = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances.append((master, name.lstrip("\\")))
    return ports, instances


def port_bits(port):
    if port["low"] is None:
        return [port["name"]]
    return [f"{port['name']}[{bit}]" for bit in range(port["low"], port["low"] + port["width"])]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sram", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--halo-x", type=float, required=True)
    parser.add_argument("--halo-y", type=float, required=True)
    parser.add_argument("--sram-gap", type=float, required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--near-ports", required=True)
    parser.add_argument("--core-width", type=float,
                        help="the frozen core width in um, kept whatever the netlist's area gives")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = read_lef(args.lef)
    ports, instances = read_netlist(args.netlist, args.top)
    missing = sorted({master for master, _ in instances if master not in macros})
    if missing:
        sys.exit(f"floorplan: no LEF for {', '.join(missing[:5])}")

    # cell area, with the scan flops that replace the plain ones
    srams = sorted((name for master, name in instances if master == args.sram), key=natural_key)
    sram_width, sram_height = macros[args.sram]["size"]
    cell_area = 0.0
    scan_extra = 0.0
    flops = 0
    for master, name in instances:
        if master == args.sram:
            continue
        width, height = macros[master]["size"]
        cell_area += width * height
        twin = re.match(r"DFFHQNx(\d)_(ASAP7_75t_\w+)$", master)
        if twin:
            flops += 1
            scan_width = macros[f"SDFHx{twin.group(1)}_{twin.group(2)}"]["size"][0]
            scan_extra += (scan_width - width) * height

    # SRAM columns: one port-side SRAM at the foot of each column
    near = [name for name in srams if args.near_ports in name]
    far = [name for name in srams if args.near_ports not in name]
    if len(srams) != 6 or len(near) != 2:
        sys.exit(f"floorplan: expected 6 {args.sram} with 2 named '{args.near_ports}', found {len(srams)} and {len(near)}")
    columns = {"west": [near[0], far[0], far[1]], "east": [near[1], far[2], far[3]]}

    # core height from the columns, width from the utilization
    # The taps follow the width between the columns, so they are counted on
    # a first width found without them: an end cap at each end of a row and
    # a tap every 50 um of row on average.
    column_height = 3 * sram_height + 2 * args.sram_gap
    core_height = snap_up(column_height, ROW_HEIGHT)
    rows = round(core_height / ROW_HEIGHT)
    utilization = args.utilization / 100.0
    sram_area = len(srams) * sram_width * sram_height
    first_width = (cell_area + scan_extra + sram_area) / utilization / core_height
    logic_width = first_width - 2 * (sram_width + args.halo_x)
    tap_area = rows * (2 + logic_width / 50.0) * macros["TAPCELL_ASAP7_75t_R"]["size"][0] * ROW_HEIGHT
    placed_area = cell_area + scan_extra + tap_area + sram_area
    core_width = snap_up(placed_area / utilization / core_height, SITE_WIDTH)
    if args.core_width:
        print(f"floorplan: core width {args.core_width:.3f} um frozen, {core_width:.3f} um from the netlist's area")
        core_width = args.core_width
    core_x0 = args.margin
    core_y0 = args.margin
    core_x1 = core_x0 + core_width
    core_y1 = core_y0 + core_height
    die_width = core_x1 + args.margin
    die_height = core_y1 + args.margin

    # SRAMs turn their pins to the logic between the columns. Each column
    # sits flush with the core edge, so that no short row without taps is
    # left beside it. The SRAM pins land on M4 tracks when the SRAM's y is a
    # multiple of the M4 pitch.
    pins_on_west = sum(macros[args.sram]["pin_x"]) / len(macros[args.sram]["pin_x"]) < sram_width / 2
    orientation = {"east": "R0" if pins_on_west else "MY", "west": "MY" if pins_on_west else "R0"}
    m4_pitch = TRACKS["M4"][1]
    placements = []
    for side, names in columns.items():
        x = core_x0 if side == "west" else core_x1 - sram_width
        for level, name in enumerate(names):
            y = snap_up(core_y0 + level * (sram_height + args.sram_gap), m4_pitch)
            placements.append({"name": name, "x": round(x, 3), "y": round(y, 3),
                               "orientation": orientation[side], "column": side, "level": level})
    top_of_columns = max(p["y"] for p in placements) + sram_height
    if top_of_columns > core_y1 + 1e-6:
        sys.exit("floorplan: SRAM column does not fit the core height")

    # pins: clock at the midpoint, the rest in order between the columns
    span_x0 = core_x0 + sram_width + args.halo_x
    span_x1 = core_x1 - sram_width - args.halo_x
    names = {port["name"]: port for port in ports}
    signal_order = [bit for prefix in PIN_ORDER if prefix in names for bit in port_bits(names[prefix])]
    unplaced = set(names) - set(PIN_ORDER) - {CLOCK, SCAN_IN, SCAN_OUT}
    if unplaced:
        sys.exit(f"floorplan: no pin order for {', '.join(sorted(unplaced))}")
    chains = names[SCAN_IN]["width"]
    for chain in reversed(range(chains)):
        slot = round((chain + 0.5) / chains * len(signal_order))
        signal_order[slot:slot] = [f"{SCAN_IN}[{chain}]", f"{SCAN_OUT}[{chain}]"]
    middle = die_width / 2
    half = len(signal_order) // 2
    pins = []
    for group, (x0, x1) in ((signal_order[:half], (span_x0, middle - CLOCK_CLEARANCE)),
                            (signal_order[half:], (middle + CLOCK_CLEARANCE, span_x1))):
        step = (x1 - x0) / len(group)
        for index, bit in enumerate(group):
            layer = PIN_LAYERS[index % 2]
            offset, pitch = TRACKS[layer]
            x = offset + snap_down((x0 + (index + 0.5) * step - offset), pitch)
            pins.append({"name": bit, "layer": layer, "x": round(x, 3)})
    offset, pitch = TRACKS["M5"]
    pins.append({"name": CLOCK, "layer": "M5", "x": round(offset + snap_down(middle - offset, pitch), 3)})
    for layer in PIN_LAYERS:
        used = sorted(pin["x"] for pin in pins if pin["layer"] == layer)
        if any(b - a < TRACKS[layer][1] - 1e-6 for a, b in zip(used, used[1:])):
            sys.exit(f"floorplan: pins on {layer} closer than one track")

    # outputs
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "area.mk").write_text(
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {core_x0:.3f} {core_y0:.3f} {core_x1:.3f} {core_y1:.3f}\n")
    with open(out / "macros.tcl", "w") as tcl:
        for place in placements:
            tcl.write(f"place_macro -macro_name {{{place['name']}}} -location {{{place['x']} {place['y']}}}"
                      f" -orientation {place['orientation']} -exact\n")
    with open(out / "pins.tcl", "w") as tcl:
        for pin in pins:
            size = f"{PIN_WIDTH[pin['layer']]} {PIN_DEPTH}"
            tcl.write(f"place_pin -pin_name {{{pin['name']}}} -layer {pin['layer']}"
                      f" -location {{{pin['x']} {PIN_DEPTH / 2}}} -pin_size {{{size}}}\n")
    summary = {
        "top": args.top,
        "die": [0, 0, round(die_width, 3), round(die_height, 3)],
        "core": [round(core_x0, 3), round(core_y0, 3), round(core_x1, 3), round(core_y1, 3)],
        "utilization_target": args.utilization,
        "halo": [args.halo_x, args.halo_y],
        "cell_area": round(cell_area, 2),
        "scan_extra_area": round(scan_extra, 2),
        "tap_area_estimate": round(tap_area, 2),
        "flops": flops,
        "sram": {"master": args.sram, "size": [sram_width, sram_height], "placements": placements},
        "clock": CLOCK,
        "scan_chains": chains,
        "pins": pins,
    }
    (out / "floorplan.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"floorplan: die {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um, "
          f"{len(instances) - len(srams)} cells of {cell_area:.0f} um2, {flops} flops (+{scan_extra:.0f} um2 scan), "
          f"{len(pins)} pins")


if __name__ == "__main__":
    main()
