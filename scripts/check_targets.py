#!/usr/bin/env python3
"""Hold the routed top and slice to the specification's targets that sign-off does not measure."""

import argparse
import math
import re
import sys
from pathlib import Path

# The specification's limits, at SS unless a check says otherwise
INSERTION_PS = 595.0
SKEW_PS = 100.0
TAP_SKEW_PS = 25.0
HOLD_BUFFER_PERCENT = 10.0
SLVT_PERCENT = 25.0
UTILIZATION_PERCENT = 54.0
MAX_CHAIN_LENGTH = 300

# The floorplan sizes the slice core for 54% before the clock tree, hold repair and timing repair add their
# buffers, and it rounds the core to whole rows and sites. Three points is about a seventh of the slice's
# standard-cell area, which covers that growth and still catches a core sized from the wrong netlist.
UTILIZATION_TOLERANCE = 3.0

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
CHAIN_BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV|CKBUF)")
SPARE_FLOP_CLOCK = re.compile(r"^u_slice\d/spare_g\d+_dff/CLK$")
HOLD_BUFFER = re.compile(r"(^|[./])hold\d+$")
PHYSICAL_ONLY = {"CORE SPACER", "CORE WELLTAP"}


class CheckError(Exception):
    pass


# Flat timing reports

def report_path(flat, session, name):
    if flat is None:
        raise CheckError("no --flat folder given")
    path = Path(flat) / session / name
    if not path.is_file():
        raise CheckError(f"no report {path}")
    return path


def number(text, path, line_number):
    if text == "none":
        return None
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"cannot parse '{text}' on line {line_number} of {path}") from None
    if not math.isfinite(value):
        raise CheckError(f"'{text}' on line {line_number} of {path} is not a time")
    return value


def read_records(path, layouts):
    """Rows of a tab-separated report, each checked against the field count of its record type."""
    records = {kind: [] for kind in layouts}
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind not in layouts or len(fields) != layouts[kind]:
            raise CheckError(f"cannot parse line {line_number} of {path}: {line[:80].expandtabs(1)}")
        records[kind].append((line_number, fields[1:]))
    return records


def read_summary(flat, session):
    path = report_path(flat, session, "summary.tsv")
    records = read_records(path, {"session": 4, "annotation": 3, "slack": 9, "boundary": 8, "done": 1})
    if not records["done"]:
        raise CheckError(f"{path} is not complete")
    summary = {"annotation": None, "slack": [], "boundary": []}
    for line_number, fields in records["annotation"]:
        summary["annotation"] = [number(value, path, line_number) for value in fields]
    for line_number, fields in records["slack"]:
        check, kind, worst, tns, violators, endpoints, start, end = fields
        summary["slack"].append({"check": check, "kind": kind, "worst": number(worst, path, line_number),
                                 "tns": number(tns, path, line_number), "violators": int(number(violators, path, line_number)),
                                 "start": start, "end": end})
    for line_number, fields in records["boundary"]:
        slice_name, direction, check, kind, slack, start, end = fields
        summary["boundary"].append({"slice": slice_name, "direction": direction, "check": check, "kind": kind,
                                    "slack": number(slack, path, line_number), "start": start, "end": end})
    if summary["annotation"] is None:
        raise CheckError(f"{path} has no annotation record")
    return summary


def read_clock(flat, session):
    path = report_path(flat, session, "clock.tsv")
    records = read_records(path, {"register": 5, "tap": 5})
    registers = []
    for line_number, (level, pin, early, late) in records["register"]:
        registers.append((level, pin, number(early, path, line_number), number(late, path, line_number)))
    taps = []
    for line_number, (level, pin, early, late) in records["tap"]:
        taps.append((level, pin, number(early, path, line_number), number(late, path, line_number)))
    return registers, taps


def read_ports(flat, session):
    """{level: mean} and {(level, port, pin): (direction, use at the top, late, early)}; untimed figures are None."""
    path = report_path(flat, session, "ports.tsv")
    records = read_records(path, {"mean": 3, "port": 8})
    means = {level: number(value, path, line_number) for line_number, (level, value) in records["mean"]}
    ports = {}
    for line_number, (level, port, direction, use, pin, late, early) in records["port"]:
        if direction not in ("input", "output") or use not in ("-", "driven", "undriven", "tied", "loaded", "unloaded"):
            raise CheckError(f"cannot parse '{direction} {use}' on line {line_number} of {path}")
        figures = [None if value == "untimed" else number(value, path, line_number) for value in (late, early)]
        ports[(level, port, pin)] = (direction, use, *figures)
    return means, ports


def timed_registers(flat):
    registers, _ = read_clock(flat, "riu_top.func.SS")
    # a slice's spare flops have their clock tied until a fix uses them; the spine's hang on the tree
    registers = [register for register in registers if not SPARE_FLOP_CLOCK.search(register[1])]
    untimed = [pin for _, pin, early, late in registers if early is None or late is None]
    if untimed:
        raise CheckError(f"{len(untimed)} registers without a clock arrival in func, {untimed[0]} first")
    if not registers:
        raise CheckError("no register in the clock report")
    return registers


def check_insertion(args):
    registers = timed_registers(args.flat)
    _, pin, _, late = max(registers, key=lambda row: row[3])
    lines = [f"{late:.1f} ps at SS (limit {INSERTION_PS:.0f} ps), latest {pin}"]
    for name in ["spine", *SLICES]:
        rows = [row[3] for row in registers if row[0] == name]
        if rows:
            lines.append(f"  {name}: {len(rows)} registers, late {min(rows):.1f} to {max(rows):.1f} ps")
    return late <= INSERTION_PS, lines


def check_skew(args):
    # Skew is the spread of each register's arrival midway between early and late, the convention that the
    # port budgets use. The spread of late arrivals alone is shown beside it.
    registers = timed_registers(args.flat)
    middle = [(early + late) / 2 for _, _, early, late in registers]
    late = [row[3] for row in registers]
    skew = max(middle) - min(middle)
    lines = [f"{skew:.1f} ps across both levels at SS (limit {SKEW_PS:.0f} ps), "
             f"late arrivals {min(late):.1f} to {max(late):.1f} ps"]
    for name in ["spine", *SLICES]:
        rows = [(early + late) / 2 for level, _, early, late in registers if level == name]
        if rows:
            lines.append(f"  {name}: midway {min(rows):.1f} to {max(rows):.1f} ps, mean {sum(rows) / len(rows):.1f} ps")
    return skew <= SKEW_PS, lines


def check_tap_skew(args):
    _, taps = read_clock(args.flat, "riu_top.func.SS")
    latest = {}
    for level, pin, early, late in taps:
        if late is None:
            raise CheckError(f"tap {pin} has no clock arrival")
        latest[level] = max(late, latest.get(level, late))
    if sorted(latest) != list(SLICES):
        raise CheckError(f"taps found for {sorted(latest)}, expected {list(SLICES)}")
    skew = max(latest.values()) - min(latest.values())
    arrivals = ", ".join(f"{name} {latest[name]:.1f}" for name in SLICES)
    return skew <= TAP_SKEW_PS, [f"{skew:.1f} ps at SS (limit {TAP_SKEW_PS:.0f} ps): {arrivals} ps"]


def top_sessions():
    return [f"riu_top.{mode}.{corner}" for mode in MODES for corner in CORNERS]


def check_parasitics(args):
    ok = True
    lines = []
    for session in [*top_sessions(), *[name.replace("riu_top", "riu_slice") for name in top_sessions()]]:
        unannotated, loaded = read_summary(args.flat, session)["annotation"]
        ok &= loaded == 0
        lines.append(f"{session}: {unannotated:.0f} drivers without parasitics, {loaded:.0f} of them with a load")
    return ok, lines


def check_slack(args, check):
    ok = True
    lines = []
    for session in top_sessions():
        for row in read_summary(args.flat, session)["slack"]:
            if row["check"] != check:
                continue
            if row["worst"] is None:
                lines.append(f"{session} {row['kind']}: no path")
                continue
            ok &= row["worst"] >= 0
            lines.append(f"{session} {row['kind']}: worst {row['worst']:.1f} ps, TNS {row['tns']:.1f} ps, "
                         f"{row['violators']} violators, {row['start']} -> {row['end']}")
    return ok, lines


def check_boundary_hold(args):
    ok = True
    lines = []
    for session in top_sessions():
        rows = [row for row in read_summary(args.flat, session)["boundary"] if row["check"] == "hold"]
        for name in SLICES:
            for direction in ("into", "out_of"):
                found = [row for row in rows if row["slice"] == name and row["direction"] == direction]
                functional = [row for row in found if row["kind"] == "functional" and row["slack"] is not None]
                if not functional:
                    raise CheckError(f"{session}: no functional hold path {direction} {name}")
                for row in found:
                    if row["slack"] is None:
                        continue
                    ok &= row["slack"] >= 0
                    lines.append(f"{session} {direction.replace('_', ' ')} {name} {row['kind']}: {row['slack']:.1f} ps, "
                                 f"{row['start']} -> {row['end']}")
    return ok, lines


def check_port_budgets(args):
    # Each slice port at each placement is set against the same port in the slice's own timing on its budgets.
    # An input must arrive no later (setup) and no earlier (hold), and an output must be given no earlier setup
    # and no later hold required time, than the slice was signed off with, all against the slice's mean clock.
    # A port that neither analysis times is constant in the mode (scan_en). One that only the top leaves untimed
    # must be tied there (slice_id) or have no load there (the zero flit bits 255 to 252).
    ok = True
    lines = []
    margins = []
    for mode in MODES:
        for corner in CORNERS:
            own_means, own = read_ports(args.flat, f"riu_slice.{mode}.{corner}")
            flat_means, flat = read_ports(args.flat, f"riu_top.{mode}.{corner}")
            if "riu_slice" not in own_means or sorted(flat_means) != list(SLICES):
                raise CheckError(f"{mode} {corner}: port reports without the slice means")
            for name in SLICES:
                least = {}
                untimed = {}
                for (_, port, pin), (direction, _, own_late, own_early) in own.items():
                    key = (name, port, pin)
                    if key not in flat:
                        raise CheckError(f"{mode} {corner}: {name}/{pin} of {port} is missing from flat timing")
                    _, use, flat_late, flat_early = flat[key]
                    own_timed = own_late is not None and own_early is not None
                    if flat_late is None or flat_early is None:
                        if own_timed and use not in ("tied", "unloaded"):
                            raise CheckError(f"{mode} {corner}: {name} port {port} is not timed at the top")
                        untimed.setdefault("constant" if not own_timed else use, set()).add(port)
                        continue
                    if not own_timed:
                        raise CheckError(f"{mode} {corner}: riu_slice port {port} is not timed on its own budgets")
                    if direction == "input":
                        setup, hold = own_late - flat_late, flat_early - own_early
                    else:
                        setup, hold = flat_late - own_late, own_early - flat_early
                    margins.append((mode, corner, name, port, direction, setup, hold))
                    for side, margin in (("setup", setup), ("hold", hold)):
                        if (direction, side) not in least or margin < least[(direction, side)][0]:
                            least[(direction, side)] = (margin, port)
                text = []
                for direction in ("input", "output"):
                    for side in ("setup", "hold"):
                        if (direction, side) not in least:
                            raise CheckError(f"{mode} {corner}: no timed {direction} of {name}")
                        margin, port = least[(direction, side)]
                        ok &= margin >= 0
                        text.append(f"{direction} {side} {margin:.1f} ({port})")
                lines.append(f"{mode} {corner} {name}: least margin, ps: " + "; ".join(text))
                for reason, ports in sorted(untimed.items()):
                    lines.append(f"{mode} {corner} {name}: not timed, {reason}: {', '.join(sorted(ports))}")
    if args.margins:
        with open(args.margins, "w") as table:
            table.write("mode\tcorner\tslice\tport\tdirection\tsetup_margin_ps\thold_margin_ps\n")
            for row in margins:
                table.write("\t".join(f"{value:.2f}" if isinstance(value, float) else value for value in row) + "\n")
    return ok, lines


# Netlists and libraries

def read_lef(paths):
    """{macro: {"size": (width, height), "class": text, "pins": {pin: direction}}}"""
    if not paths:
        raise CheckError("no --lef given")
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {"size": None, "class": "", "pins": {}})
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] in macros and macros[words[1]] is macro:
                macro = None
    return macros


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:,;.=#]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def read_verilog(path):
    """Modules of a structural netlist: ports, bus ranges, instances with their pin bits, and assigns."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path} ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            raise CheckError(f"cannot parse {path} near '{' '.join(tokens[position:position + 8])}'")
        position += 1
        return token

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def expression(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression(module)
                if take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            width = int(token.split("'")[0])
            value = token.split("'")[1][1:]
            return [f"1'b{value}"] * width
        net = name(token)
        if position < len(tokens) and tokens[position] == "[" and not token.startswith("\\"):
            take("[")
            high = int(take())
            if tokens[position] == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{net}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{net}[{high}]"]
        return module.bits(net)

    while position < len(tokens):
        take("module")
        module = Module(name(take()))
        modules[module.name] = module
        while take() != ";":
            pass
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                span = None
                if tokens[position] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    span = (high, low)
                while True:
                    net = name(take())
                    if span:
                        module.ranges[net] = span
                    if token != "wire":
                        module.ports[net] = token
                    if take() == ";":
                        break
            elif token == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                module.assigns.append((left, right))
            else:
                instance = name(take())
                take("(")
                pins = {}
                while tokens[position] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression(module) if tokens[position] != ")" else []
                    take(")")
                    if tokens[position] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((token, instance, pins))
    return modules


def load_netlists(args):
    if not args.top_netlist or not args.slice_netlist:
        raise CheckError("no --top-netlist or --slice-netlist given")
    for path in (args.top_netlist, args.slice_netlist):
        if not Path(path).is_file():
            raise CheckError(f"no netlist {path}")
    slice_module = read_verilog(args.slice_netlist).get("riu_slice")
    top_module = read_verilog(args.top_netlist).get("riu_top")
    if slice_module is None or top_module is None:
        raise CheckError("the netlists lack riu_slice or riu_top")
    return top_module, slice_module


def standard_cells(module, macros, skip=()):
    cells = []
    for master, instance, _ in module.instances:
        if master in skip:
            continue
        if master not in macros or macros[master]["size"] is None:
            raise CheckError(f"{instance} is a {master}, which no LEF gives")
        if macros[master]["class"] in PHYSICAL_ONLY or macros[master]["class"].startswith("BLOCK"):
            continue
        cells.append((master, instance))
    return cells


def slice_instances(top_module):
    return [instance for master, instance, _ in top_module.instances if master.startswith("riu_slice")]


def level_cells(args):
    macros = read_lef(args.lef)
    top_module, slice_module = load_netlists(args)
    slice_masters = {master for master, _, _ in top_module.instances if master.startswith("riu_slice")}
    copies = len(slice_instances(top_module))
    if copies != len(SLICES):
        raise CheckError(f"{copies} slice instances in the top netlist, expected {len(SLICES)}")
    return macros, {"riu_slice": standard_cells(slice_module, macros),
                    "spine": standard_cells(top_module, macros, slice_masters)}, copies


def check_hold_buffers(args):
    macros, levels, copies = level_cells(args)
    ok = True
    lines = []
    totals = [0.0, 0.0, 0]
    for level, cells in levels.items():
        area = sum(macros[master]["size"][0] * macros[master]["size"][1] for master, _ in cells)
        hold = [(master, instance) for master, instance in cells if HOLD_BUFFER.search(instance)]
        hold_area = sum(macros[master]["size"][0] * macros[master]["size"][1] for master, _ in hold)
        others = sorted({master for master, _ in hold if not CHAIN_BUFFER.match(master)})
        if others:
            raise CheckError(f"{level}: hold instances of {others}, which are no buffers")
        share = 100.0 * hold_area / area
        ok &= share < HOLD_BUFFER_PERCENT
        lines.append(f"{level}: {len(hold)} hold buffers in {hold_area:.1f} um2, {share:.1f}% of {area:.1f} um2 "
                     f"(limit under {HOLD_BUFFER_PERCENT:.0f}%)")
        weight = copies if level == "riu_slice" else 1
        totals[0] += weight * hold_area
        totals[1] += weight * area
        totals[2] += weight * len(hold)
    share = 100.0 * totals[0] / totals[1]
    ok &= share < HOLD_BUFFER_PERCENT
    lines.insert(0, f"both levels, {copies} slices: {totals[2]} hold buffers in {totals[0]:.1f} um2, {share:.1f}% of "
                    f"{totals[1]:.1f} um2")
    return ok, lines


def check_slvt(args):
    _, levels, _ = level_cells(args)
    ok = True
    lines = []
    for level in ("riu_slice", "spine"):
        cells = levels[level]
        slvt = sum(1 for master, _ in cells if master.endswith("_SL"))
        share = 100.0 * slvt / len(cells)
        ok &= share <= SLVT_PERCENT
        lines.append(f"{level}: {share:.1f}% ({slvt} of {len(cells)} cells, limit {SLVT_PERCENT:.0f}%)")
    return ok, lines


def check_utilization(args):
    macros = read_lef(args.lef)
    if not args.slice_def or not Path(args.slice_def).is_file():
        raise CheckError(f"no slice DEF {args.slice_def}")
    units = None
    rows = []
    components = []
    section = False
    for line in Path(args.slice_def).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "ROW":
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            rows.append((x, y, x + count * step))
        elif words[0] == "COMPONENTS":
            section = True
        elif words[:2] == ["END", "COMPONENTS"]:
            section = False
        elif section and words[0] == "-":
            components.append(words[2])
    if units is None or not rows or not components:
        raise CheckError(f"cannot read units, rows and components from {args.slice_def}")
    row_height = min(y for _, y, _ in rows if y > min(y for _, y, _ in rows)) - min(y for _, y, _ in rows)
    core = ((max(end for _, _, end in rows) - min(x for x, _, _ in rows)) / units
            * (max(y for _, y, _ in rows) + row_height - min(y for _, y, _ in rows)) / units)
    placed = {"cells": 0.0, "taps": 0.0, "srams": 0.0}
    for master in components:
        if master not in macros or macros[master]["size"] is None:
            raise CheckError(f"{master} in the slice DEF is in no LEF")
        area = macros[master]["size"][0] * macros[master]["size"][1]
        kind = macros[master]["class"]
        if kind == "CORE SPACER":
            continue
        placed["srams" if kind.startswith("BLOCK") else "taps" if kind == "CORE WELLTAP" else "cells"] += area
    utilization = 100.0 * sum(placed.values()) / core
    without_taps = 100.0 * (placed["cells"] + placed["srams"]) / core
    ok = abs(utilization - UTILIZATION_PERCENT) <= UTILIZATION_TOLERANCE
    return ok, [f"{utilization:.1f}% of a {core:.0f} um2 core against {UTILIZATION_PERCENT:.0f}% +/- "
                f"{UTILIZATION_TOLERANCE:.0f} (cells {placed['cells']:.0f}, taps {placed['taps']:.0f}, "
                f"SRAMs {placed['srams']:.0f} um2; {without_taps:.1f}% without taps)"]


def chain_counts(package):
    text = Path(package).read_text()
    values = {}
    for key in ("SLICES", "SLICE_CHAINS", "SPINE_CHAINS"):
        match = re.search(rf"localparam\s+int\s+{key}\s*=\s*(\d+)\s*;", text)
        if not match:
            raise CheckError(f"no {key} in {package}")
        values[key] = int(match.group(1))
    return values["SLICES"] * values["SLICE_CHAINS"] + values["SPINE_CHAINS"]


def check_scan_chains(args):
    macros = read_lef(args.lef)
    top_module, slice_module = load_netlists(args)
    if not args.package:
        raise CheckError("no --package given")
    expected = chain_counts(args.package)

    # Flatten both levels into one set of nets
    parent = {}

    def root(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    def join(first, second):
        parent[root(first)] = root(second)

    pins = []
    for left, right in top_module.assigns:
        for first, second in zip(left, right):
            join(first, second)
    for master, instance, connections in top_module.instances:
        if master.startswith("riu_slice"):
            for port, bits in connections.items():
                for inner, outer in zip(slice_module.bits(port), bits):
                    join(f"{instance}/{inner}", outer)
            for left, right in slice_module.assigns:
                for first, second in zip(left, right):
                    join(f"{instance}/{first}", f"{instance}/{second}")
            for cell, name, cell_pins in slice_module.instances:
                pins.append((cell, f"{instance}/{name}", {pin: [f"{instance}/{bit}" for bit in bits]
                                                         for pin, bits in cell_pins.items()}))
        else:
            pins.append((master, instance, connections))

    loads = {}
    output_net = {}
    flops = set()
    for master, instance, connections in pins:
        if master not in macros:
            raise CheckError(f"{instance} is a {master}, which no LEF gives")
        if SCAN_FLOP.match(master):
            flops.add(instance)
        for pin, bits in connections.items():
            if not bits:
                continue
            if macros[master]["pins"].get(pin) == "OUTPUT":
                output_net[(instance, pin)] = root(bits[0])
            else:
                loads.setdefault(root(bits[0]), []).append((master, instance, pin))
    scan_outs = {root(bit): bit for bit in top_module.bits("scan_out")}

    def next_stops(net):
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in scan_outs:
                found.append(scan_outs[current])
            for master, instance, pin in loads.get(current, []):
                if pin == "SI" and instance in flops:
                    found.append(instance)
                elif pin == "A" and CHAIN_BUFFER.match(master) and (instance, "Y") in output_net:
                    queue.append(output_net[(instance, "Y")])
        return found

    ok = True
    lines = []
    chained = []
    chains = {}
    starts = top_module.bits("scan_in")
    for start in starts:
        index = int(re.search(r"\[(\d+)\]$", start).group(1))
        chain = []
        net = root(start)
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                end = f"{len(stops)} branches after {len(chain)} flops"
                break
            if stops[0] in scan_outs.values():
                end = stops[0]
                break
            if stops[0] in chain:
                end = "a loop"
                break
            chain.append(stops[0])
            if (stops[0], "QN") not in output_net:
                end = f"{stops[0]} drives nothing"
                break
            net = output_net[(stops[0], "QN")]
        chained += chain
        levels = sorted({next((name for name in SLICES if flop.startswith(name + "/")), "spine") for flop in chain})
        good = end == f"scan_out[{index}]" and 0 < len(chain) <= MAX_CHAIN_LENGTH and len(levels) == 1
        ok &= good
        if not good:
            lines.append(f"chain {index}: {len(chain)} flops in {', '.join(levels) or 'no level'}, ends at {end}")
        if len(levels) == 1:
            chains.setdefault(levels[0], []).append(len(chain))
    covered = set(chained) == flops and len(chained) == len(flops)
    ok &= len(starts) == expected and covered
    summary = [f"{len(starts)} chains against {expected}, {len(set(chained))} of {len(flops)} scan flops on a chain"]
    for level in ["spine", *SLICES]:
        if level in chains:
            summary.append(f"  {level}: {len(chains[level])} chains of {min(chains[level])} to {max(chains[level])} "
                           f"flops (limit {MAX_CHAIN_LENGTH})")
    return ok, summary + lines


CHECKS = {
    "parasitics": check_parasitics,
    "flat_setup": lambda args: check_slack(args, "setup"),
    "flat_hold": lambda args: check_slack(args, "hold"),
    "boundary_hold": check_boundary_hold,
    "insertion": check_insertion,
    "skew": check_skew,
    "tap_skew": check_tap_skew,
    "port_budgets": check_port_budgets,
    "hold_buffers": check_hold_buffers,
    "slvt": check_slvt,
    "utilization": check_utilization,
    "scan_chains": check_scan_chains,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", help="folder of the flat timing sessions")
    parser.add_argument("--top-netlist")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slice-def")
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--package", help="riu_pkg.sv, for the number of scan chains")
    parser.add_argument("--margins", help="write every slice port's margins to this file")
    parser.add_argument("--only", action="append", choices=sorted(CHECKS), help="run only this check (repeatable)")
    args = parser.parse_args()

    failed = 0
    names = args.only or list(CHECKS)
    for name in names:
        try:
            ok, lines = CHECKS[name](args)
        except (CheckError, OSError) as error:
            ok, lines = False, [str(error)]
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name} {lines[0]}")
        for line in lines[1:]:
            print(f"     {line}")
    print(f"{len(names) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
