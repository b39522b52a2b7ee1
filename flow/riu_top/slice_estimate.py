#!/usr/bin/env python3
"""Early abstract of riu_slice (LEF and Liberty), an estimate until the slice's own views exist."""

import argparse
import json
import re
from pathlib import Path

# ASAP7 grid
M5_PITCH = 0.048
M5_OFFSET = 0.012
PIN_WIDTH = {"M3": 0.018, "M5": 0.024}
PIN_DEPTH = 0.3

# supply straps of the estimate
STRAP_WIDTH = 0.48
STRAP_PITCH = 10.8

# port budgets at the slice boundary, and the slice's own clock insertion, in ps
PERIOD = 1250
BUDGET = 850
INSERTION = {"slow": 220, "fast": 120}


def read_ports(interface_rst):
    """Ports of the slice from the slice-to-spine table of the interface document."""
    text = Path(interface_rst).read_text()
    section = text.split("Slice-to-spine interface", 1)[1]
    ports = []
    for row in re.split(r"\n   \* - ", section)[2:]:
        cells = [cell.strip() for cell in re.split(r"\n     - ", row)]
        if len(cells) < 3:
            continue
        names = re.findall(r"``(\w+)``", cells[0])
        directions = [d.strip() for d in cells[1].split(",")]
        widths = [int(w) for w in cells[2].split(",")]
        if len(directions) == 1:
            directions = directions * len(names)
        if len(widths) == 1:
            widths = widths * len(names)
        for name, direction, width in zip(names, directions, widths):
            ports.append((name, "input" if direction == "in" else "output", width))
    return ports


def pin_bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{index}]" for index in range(width)]


def place_pins(ports, width):
    """Inputs on the west half, outputs on the east half, core_clk at the midpoint."""
    middle_track = round((width / 2 - M5_OFFSET) / M5_PITCH)
    inputs = [bit for name, direction, w in ports if direction == "input" and name != "core_clk"
              for bit in pin_bits(name, w)]
    outputs = [bit for name, direction, w in ports if direction == "output"
               for bit in pin_bits(name, w)]
    locations = {"core_clk": middle_track}

    west_tracks = middle_track - 4
    step = max(1, west_tracks // (len(inputs) + 1))
    for index, bit in enumerate(inputs):
        locations[bit] = middle_track - 4 - (index + 1) * step

    east_tracks = int((width - M5_OFFSET) / M5_PITCH) - middle_track - 4
    step = max(1, east_tracks // (len(outputs) + 1))
    for index, bit in enumerate(outputs):
        locations[bit] = middle_track + 4 + (index + 1) * step

    if min(locations.values()) < 2:
        raise SystemExit("slice estimate: pins do not fit on the south edge")
    return {bit: ("M5", M5_OFFSET + track * M5_PITCH) for bit, track in locations.items()}


def pins_from_floorplan(floorplan):
    """Size and pin places from the slice's own floorplan, where it has been made."""
    plan = json.loads(Path(floorplan).read_text())
    x_low, y_low, x_high, y_high = plan["die"]
    pins = {pin["name"]: (pin["layer"], pin["x"]) for pin in plan["pins"]}
    return round(x_high - x_low, 4), round(y_high - y_low, 4), pins


def strap_positions(width):
    straps = []
    x = STRAP_PITCH / 2
    net = "VDD"
    while x + STRAP_WIDTH < width - 1.0:
        straps.append((net, x))
        net = "VSS" if net == "VDD" else "VDD"
        x += STRAP_PITCH / 2
    return straps


def write_lef(path, ports, width, height, pins):
    directions = {bit: direction for name, direction, w in ports for bit in pin_bits(name, w)}
    straps = strap_positions(width)
    lines = [
        "# riu_slice early abstract: an estimate, replaced by the slice's own view",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO riu_slice",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN riu_slice 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    for bit, (layer, x) in pins.items():
        half = PIN_WIDTH[layer] / 2
        lines += [
            f"  PIN {bit}",
            f"    DIRECTION {directions[bit].upper()} ;",
            "    USE CLOCK ;" if bit == "core_clk" else "    USE SIGNAL ;",
            "    PORT",
            f"      LAYER {layer} ;",
            f"        RECT {x - half:.3f} 0.000 {x + half:.3f} {PIN_DEPTH:.3f} ;",
            "    END",
            f"  END {bit}",
        ]
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M5 ;"]
        for strap_net, x in straps:
            if strap_net == net:
                lines.append(f"        RECT {x:.3f} 1.000 {x + STRAP_WIDTH:.3f} {height - 1.0:.3f} ;")
        lines += ["    END", f"  END {net}"]

    # M1, M2 and M4 closed everywhere, M3 and M5 open only in the pin strip, and M5 on the straps too
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M4"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    lines += ["    LAYER M3 ;", f"      RECT 0.000 {PIN_DEPTH + 0.2:.3f} {width:.3f} {height:.3f} ;"]
    lines += ["    LAYER M5 ;"]
    left = 0.0
    for _, x in straps:
        lines.append(f"      RECT {left:.3f} {PIN_DEPTH + 0.2:.3f} {x - 0.1:.3f} {height:.3f} ;")
        left = x + STRAP_WIDTH + 0.1
    lines.append(f"      RECT {left:.3f} {PIN_DEPTH + 0.2:.3f} {width:.3f} {height:.3f} ;")
    lines += ["  END", "END riu_slice", "END LIBRARY", ""]
    Path(path).write_text("\n".join(lines))


def write_liberty(path, ports, width, height, corner, timing, insertion):
    """timing maps a port name to its (clock_to_output, setup, hold) in ps."""
    buses = sorted({w for _, _, w in ports if w > 1})
    lines = [
        f"/* riu_slice early timing view, {corner} corner: an estimate, replaced by the slice's own view */",
        f"library (riu_slice_{corner}) {{",
        "  delay_model : table_lookup ;",
        '  time_unit : "1ps" ;',
        '  voltage_unit : "1V" ;',
        '  current_unit : "1mA" ;',
        '  pulling_resistance_unit : "1kohm" ;',
        "  capacitive_load_unit (1, ff) ;",
        '  leakage_power_unit : "1nW" ;',
        "  default_max_transition : 320 ;",
        "  input_threshold_pct_rise : 50 ;",
        "  input_threshold_pct_fall : 50 ;",
        "  output_threshold_pct_rise : 50 ;",
        "  output_threshold_pct_fall : 50 ;",
        "  slew_lower_threshold_pct_rise : 10 ;",
        "  slew_lower_threshold_pct_fall : 10 ;",
        "  slew_upper_threshold_pct_rise : 90 ;",
        "  slew_upper_threshold_pct_fall : 90 ;",
        "  nom_voltage : 0.63 ;" if corner == "slow" else "  nom_voltage : 0.77 ;",
    ]
    for w in buses:
        lines += [
            f"  type (bus{w}) {{",
            "    base_type : array ;",
            "    data_type : bit ;",
            f"    bit_width : {w} ;",
            f"    bit_from : {w - 1} ;",
            "    bit_to : 0 ;",
            "    downto : true ;",
            "  }",
        ]
    lines += ["  cell (riu_slice) {", f"    area : {width * height:.1f} ;", "    dont_touch : true ;",
              "    dont_use : true ;", "    is_macro_cell : true ;"]

    def timing_body(name, direction):
        clock_to_output, setup, hold = timing(name)
        if direction == "input":
            return [
                "        timing () {",
                '          related_pin : "core_clk" ;',
                "          timing_type : setup_rising ;",
                f'          rise_constraint (scalar) {{ values ("{setup}") ; }}',
                f'          fall_constraint (scalar) {{ values ("{setup}") ; }}',
                "        }",
                "        timing () {",
                '          related_pin : "core_clk" ;',
                "          timing_type : hold_rising ;",
                f'          rise_constraint (scalar) {{ values ("{hold}") ; }}',
                f'          fall_constraint (scalar) {{ values ("{hold}") ; }}',
                "        }",
            ]
        return [
            "        timing () {",
            '          related_pin : "core_clk" ;',
            "          timing_type : rising_edge ;",
            f'          cell_rise (scalar) {{ values ("{clock_to_output}") ; }}',
            f'          cell_fall (scalar) {{ values ("{clock_to_output}") ; }}',
            '          rise_transition (scalar) { values ("40") ; }',
            '          fall_transition (scalar) { values ("40") ; }',
            "        }",
        ]

    for name, direction, w in ports:
        if name == "core_clk":
            lines += ["    pin (core_clk) {", "      direction : input ;", "      clock : true ;",
                      "      capacitance : 2.0 ;"]
            for kind in ("max", "min"):
                lines += [
                    "      timing () {",
                    f"        timing_type : {kind}_clock_tree_path ;",
                    "        timing_sense : positive_unate ;",
                    f'        cell_rise (scalar) {{ values ("{insertion}") ; }}',
                    f'        cell_fall (scalar) {{ values ("{insertion}") ; }}',
                    "      }",
                ]
            lines += ["    }"]
            continue
        pin_lines = [f"        direction : {direction} ;"]
        if direction == "input":
            pin_lines.append("        capacitance : 1.0 ;")
        else:
            pin_lines.append("        max_capacitance : 40.0 ;")
        pin_lines += timing_body(name, direction)
        if w == 1:
            lines += [f"    pin ({name}) {{"] + [line[2:] for line in pin_lines] + ["    }"]
        else:
            lines += [f"    bus ({name}) {{", f"      bus_type : bus{w} ;", f"      pin ({name}[{w - 1}:0]) {{"]
            lines += pin_lines + ["      }", "    }"]
    lines += ["  }", "}", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--floorplan", help="the slice floorplan's floorplan.json, once it exists")
    parser.add_argument("--width", type=float, default=100.224)
    parser.add_argument("--height", type=float, default=135.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    ports = read_ports(args.interface)
    if not any(name == "core_clk" for name, _, _ in ports):
        raise SystemExit("slice estimate: no core_clk in the slice-to-spine table")

    if args.floorplan:
        width, height, pins = pins_from_floorplan(args.floorplan)
        bits = {bit for name, _, w in ports for bit in pin_bits(name, w)}
        if set(pins) != bits:
            raise SystemExit(f"slice estimate: floorplan pins differ from the interface: {sorted(set(pins) ^ bits)[:8]}")
    else:
        width, height = args.width, args.height
        pins = place_pins(ports, width)
    write_lef(out / "riu_slice.lef", ports, width, height, pins)

    # Arcs count from the clock pin, as the slice's own views will, so they take in its clock insertion. The
    # slow view gives every port, the scan chain ends included, the slice's budget of 850 ps outside, which
    # leaves 400 ps of the cycle from its registers' clock. The fast view gives a short clock-to-output to keep
    # hold at the top pessimistic.
    def slow(name):
        inside = PERIOD - BUDGET
        return INSERTION["slow"] + inside, inside - INSERTION["slow"], 20 - INSERTION["slow"]

    def fast(name):
        return INSERTION["fast"] + 30, 200 - INSERTION["fast"], 20 - INSERTION["fast"]

    write_liberty(out / "riu_slice_SS.lib", ports, width, height, "slow", slow, INSERTION["slow"])
    write_liberty(out / "riu_slice_FF.lib", ports, width, height, "fast", fast, INSERTION["fast"])

    print(f"slice estimate: {len(ports)} ports, {len(pins)} pins, {width} x {height} um, in {out}")


if __name__ == "__main__":
    main()
