#!/usr/bin/env python3
"""Hold a placed level to its floorplan and scan targets."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan import read_lef  # noqa: E402

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
UTILIZATION_TOLERANCE = 3.0   # percentage points, for the buffers that placement adds
CLOCK_TOLERANCE = 0.1         # um from the edge's midpoint
MAX_CHAIN_LENGTH = 300
SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
SPARE_FLOP = re.compile(r"^spare_g\d+_dff$")
CHAIN_BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV|CKBUF)")


def read_def(path):
    """Die, components, pins, supply layers and signal nets of a DEF."""
    design = {"components": {}, "pins": {}, "special_layers": set(), "nets": {}, "wire_layers": set()}
    section = None
    statement = ""
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            section = None
            continue
        if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            section = words[0]
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = [numbers[0], numbers[1], numbers[-2], numbers[-1]]
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
            if match:
                name, master, _, x, y, orient = match.groups()
                design["components"][name] = {"master": master, "x": int(x), "y": int(y), "orient": orient}
            else:
                name, master = text.split()[1:3]
                design["components"][name] = {"master": master, "x": None, "y": None, "orient": None}
        elif section == "PINS":
            name = text.split()[1]
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
            use = re.search(r"\+\s+USE\s+(\S+)", text)
            net = re.search(r"\+\s+NET\s+(\S+)", text)
            design["pins"][name] = {
                "net": net.group(1) if net else name,
                "use": use.group(1) if use else "SIGNAL",
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
            }
        elif section == "SPECIALNETS":
            design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|SHAPE \S+)?\s(M\d|Pad)\s", text))
        elif section == "NETS":
            name = text.split()[1]
            design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
            design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)\b", text))
    return design


class Check:
    def __init__(self, level):
        self.level = level
        self.failures = []

    def expect(self, condition, name, detail):
        status = "pass" if condition else "FAIL"
        print(f"{status:4}  {self.level}: {name}: {detail}")
        if not condition:
            self.failures.append(name)


def read_make_settings(paths):
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def scan_chains(design):
    """Trace each chain from its scan_in pin, through buffers, to a scan_out pin."""
    loads = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    components = design["components"]

    def next_stop(net):
        """The scan flops' SI pins and scan_out pins reached from a net through buffers."""
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif inst in components and SCAN_FLOP.match(components[inst]["master"]) and pin == "SI":
                    found.append((inst, pin))
                elif inst in components and CHAIN_BUFFER.match(components[inst]["master"]) and pin == "A":
                    output = net_of.get((inst, "Y"))
                    if output:
                        queue.append(output)
        return found

    chains = {}
    index = 0
    while f"scan_in[{index}]" in design["pins"]:
        start = f"scan_in[{index}]"
        flops = []
        net = design["pins"][start]["net"]
        end = None
        while True:
            stops = next_stop(net)
            if len(stops) != 1:
                end = f"{len(stops)} branches after {len(flops)} flops"
                break
            inst, pin = stops[0]
            if inst == "PIN":
                end = pin
                break
            if inst in flops:
                end = "a loop"
                break
            flops.append(inst)
            net = net_of.get((inst, "QN"))
            if net is None:
                end = f"{inst} drives nothing"
                break
        chains[index] = {"flops": flops, "end": end}
        index += 1
    return chains


def check_slice(args, check):
    design = read_def(args.def_file)
    plan = json.loads(Path(args.floorplan).read_text())
    settings = read_make_settings([args.config, args.settings])
    macros = read_lef(args.lef)
    dbu = design["dbu"]
    die_x0, die_y0, die_x1, die_y1 = (value / dbu for value in design["die"])
    core_x0, core_y0, core_x1, core_y1 = plan["core"]
    halo_x, halo_y = float(settings["RIU_HALO_X"]), float(settings["RIU_HALO_Y"])
    sram = plan["sram"]["master"]

    die = [round(value, 3) for value in (die_x0, die_y0, die_x1, die_y1)]
    check.expect(die == [round(value, 3) for value in plan["die"]], "die", f"{die} against the floorplan's {plan['die']}")

    # utilization: every placed cell and SRAM over the core
    area = 0.0
    unknown = set()
    for component in design["components"].values():
        size = macros.get(component["master"], {}).get("size")
        if size is None:
            unknown.add(component["master"])
            continue
        area += size[0] * size[1]
    utilization = 100.0 * area / ((core_x1 - core_x0) * (core_y1 - core_y0))
    target = float(settings["RIU_UTILIZATION"])
    check.expect(not unknown, "cell sizes", f"{len(unknown)} masters without LEF {sorted(unknown)[:3]}")
    check.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE, "utilization",
                 f"{utilization:.1f}% against {target:.0f}% +/- {UTILIZATION_TOLERANCE:.0f}")

    # SRAMs: six, flush with the core's west or east edge, pins facing the logic
    sram_width, sram_height = macros[sram]["size"]
    pin_x = macros[sram]["pin_x"]
    pins_west_in_r0 = sum(pin_x) / len(pin_x) < sram_width / 2
    boxes = []
    middle = (die_x0 + die_x1) / 2
    for name, component in design["components"].items():
        if component["master"] != sram:
            continue
        x, y = component["x"] / dbu, component["y"] / dbu
        boxes.append((name, x, y, x + sram_width, y + sram_height))
        west = x + sram_width / 2 < middle
        flush = abs(x - core_x0) < 1e-3 if west else abs(x + sram_width - core_x1) < 1e-3
        check.expect(flush, f"SRAM edge {name}", f"x {x:.3f} flush with the core's {'west' if west else 'east'} edge")
        mirrored = component["orient"] in ("FN", "S", "MY", "R180")
        faces_west = pins_west_in_r0 != mirrored
        check.expect(faces_west != west, f"SRAM orientation {name}",
                     f"{component['orient']} puts its pins on the {'west' if faces_west else 'east'} side, "
                     f"{'toward' if faces_west != west else 'away from'} the logic")
    check.expect(len(boxes) == 6, "SRAM count", f"{len(boxes)} of {sram}")
    near = [box for box in boxes if settings["RIU_SRAM_NEAR_PORTS"] in box[0]]
    lowest = sorted(boxes, key=lambda box: box[2])[:2]
    check.expect(sorted(near) == sorted(lowest), "SRAMs nearest the ports",
                 f"{', '.join(box[0] for box in near)} lowest in their columns")

    # keep-outs: no cell within an SRAM's halo
    intruders = []
    for name, component in design["components"].items():
        if component["master"] == sram or component["x"] is None:
            continue
        width, height = macros[component["master"]]["size"]
        x, y = component["x"] / dbu, component["y"] / dbu
        for box in boxes:
            if (x < box[3] + halo_x - 1e-3 and x + width > box[1] - halo_x + 1e-3
                    and y < box[4] + halo_y - 1e-3 and y + height > box[2] - halo_y + 1e-3):
                intruders.append(name)
                break
    check.expect(not intruders, "SRAM halos", f"{len(intruders)} cells inside {halo_x} x {halo_y} um {intruders[:3]}")

    # pins: signals on the south edge on M3 or M5, clock at the midpoint
    wrong_edge = []
    wrong_layer = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["y"] is None or abs(pin["y"] / dbu - die_y0) > 0.5:
            wrong_edge.append(name)
        if pin["layer"] not in ("M3", "M5"):
            wrong_layer.append(name)
    check.expect(not wrong_edge, "pin edge", f"{len(wrong_edge)} signal pins off the south edge {wrong_edge[:3]}")
    check.expect(not wrong_layer, "pin layers", f"{len(wrong_layer)} signal pins off M3 and M5 {wrong_layer[:3]}")
    clock = design["pins"].get(plan["clock"])
    offset = abs(clock["x"] / dbu - middle) if clock and clock["x"] is not None else float("inf")
    check.expect(offset <= CLOCK_TOLERANCE, "clock pin", f"{offset:.3f} um from the south edge's midpoint")

    # scan chains: all flops, each chain within the limit, ends on this level
    chains = scan_chains(design)
    flops = {name for name, component in design["components"].items() if SCAN_FLOP.match(component["master"])}
    chained = [flop for chain in chains.values() for flop in chain["flops"]]
    check.expect(len(chains) == plan["scan_chains"], "chain count", f"{len(chains)} of {plan['scan_chains']}")
    for index, chain in chains.items():
        ok = chain["end"] == f"scan_out[{index}]" and len(chain["flops"]) <= MAX_CHAIN_LENGTH
        check.expect(ok, f"chain {index}", f"{len(chain['flops'])} flops, ends at {chain['end']}")
    check.expect(set(chained) == flops and len(chained) == len(flops), "chain coverage",
                 f"{len(set(chained))} of {len(flops)} scan flops on a chain")
    # spare flops stay off the chains until a fix uses them
    others = [name for name, component in design["components"].items()
              if re.match(r"^(DFF|DHL|DLL|ASYNC)", component["master"]) and not SPARE_FLOP.match(name)]
    check.expect(not others, "flops without scan", f"{len(others)} {others[:3]}")

    # routing layers: M1 to M5 for signals, supplies and pins
    top = settings.get("MAX_ROUTING_LAYER", "")
    used = design["special_layers"] | design["wire_layers"] | {pin["layer"] for pin in design["pins"].values()}
    above = sorted(layer for layer in used if layer in LAYERS and LAYERS.index(layer) > LAYERS.index("M5"))
    check.expect(top in LAYERS and LAYERS.index(top) <= LAYERS.index("M5"), "routing layer setting",
                 f"MAX_ROUTING_LAYER {top}")
    check.expect(not above, "layers used", f"{sorted(used)}")
    supply_pins = {pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    check.expect(supply_pins == {"M5"}, "supply pins", f"on {sorted(supply_pins)}")


LEVELS = {"riu_slice": check_slice}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help=", ".join(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the floorplan generator")
    parser.add_argument("--config", required=True, help="the level's flow config.mk")
    parser.add_argument("--settings", required=True, help="the level's floorplan settings")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    if args.level not in LEVELS:
        sys.exit(f"check_floorplan: no checks for level {args.level}")
    check = Check(args.level)
    LEVELS[args.level](args, check)
    if check.failures:
        print(f"{args.level}: {len(check.failures)} checks failed")
        sys.exit(1)
    print(f"{args.level}: every floorplan and scan check passed")


if __name__ == "__main__":
    main()
