#!/usr/bin/env python3
"""Table of the slice's port budgets, from its port SDC and the bars of its sign-off configuration."""

import argparse
import fnmatch
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

# The SDC is run in a plain Tcl shell with the timing commands stubbed, so that its own arithmetic gives the
# values. Each delay is printed with the line it stands on, which finds its interface comment.
STUBS = r"""
set clock_period [lindex $argv 1]
set shift_mode [lindex $argv 2]
rename source tcl_source
proc source {file} {
    if {[file tail $file] eq "sdc.tcl"} { return }
    uplevel #0 [list tcl_source $file]
}
proc at_mean_arrival {clock} { return [list -clock $clock] }
proc get_ports {pattern} { return [list ports $pattern] }
proc all_inputs {} { return {ports *} }
proc all_outputs {} { return {ports *} }
proc set_driving_cell {args} {}
proc set_load {args} {}
foreach command {set_input_delay set_output_delay} {
    proc $command {args} [string map [list COMMAND $command] {
        set frame [info frame -1]
        set side [expr {"-max" in $args ? "max" : "min"}]
        set value [lindex $args [expr {[lsearch -exact $args -$side] + 1}]]
        set ports [lindex [lindex $args end] 1]
        puts [join [list COMMAND [dict get $frame line] $side $value $ports] "\t"]
    }]
}
tcl_source [lindex $argv 0]
"""


def delays(sdc, period_ps, shift_mode):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(STUBS)
    result = subprocess.run(["tclsh", script.name, sdc, str(period_ps), str(shift_mode)],
                            capture_output=True, text=True)
    Path(script.name).unlink()
    if result.returncode:
        sys.exit(f"slice_budgets: {sdc} did not run: {result.stderr.strip()}")
    rows = []
    for line in result.stdout.splitlines():
        command, number, side, value, ports = line.split("\t")
        rows.append((command, int(number), side, float(value), ports))
    if not rows:
        sys.exit(f"slice_budgets: {sdc} set no port delay")
    return rows


def interface(lines, number):
    """The first line of the comment block above the delay on line number."""
    at = number - 2
    while at >= 0 and not lines[at].startswith("#"):
        at -= 1
    while at > 0 and lines[at - 1].startswith("#"):
        at -= 1
    return lines[at].lstrip("# ").strip() if at >= 0 else "-"


def bar(entries, mode, port, direction, period_ns):
    """The first [[timing.port]] entry of the mode that names the port and bounds the direction."""
    for entry in entries:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if mode not in entry.get("modes", [mode]) or not any(fnmatch.fnmatchcase(port, name) for name in names):
            continue
        if f"{direction}_ns" in entry:
            return entry[f"{direction}_ns"]
        if f"{direction}_pct" in entry:
            return [value * period_ns / 100 for value in entry[f"{direction}_pct"]]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="the slice's port SDC")
    parser.add_argument("--config", required=True, help="the slice's sign-off configuration")
    parser.add_argument("--period", nargs=2, action="append", metavar=("MODE", "PS"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    config = tomllib.loads(Path(args.config).read_text())
    entries = list(config.get("timing", {}).get("port", []))
    included = config.get("include")
    if included:
        entries += tomllib.loads(Path(included).read_text()).get("timing", {}).get("port", [])
    lines = Path(args.sdc).read_text().splitlines()

    header = ["mode", "interface", "ports", "input_max_ns", "input_min_ns", "output_max_ns", "output_min_ns",
              "bar_input_max_ns", "bar_output_max_ns"]
    table = []
    for mode, period in args.period:
        period_ns = float(period) / 1000
        groups = {}
        for command, number, side, value, ports in delays(args.sdc, period, int(mode == "shift")):
            direction = "input" if command == "set_input_delay" else "output"
            key = (interface(lines, number), ports)
            groups.setdefault(key, {})[f"{direction}_{side}"] = value / 1000
        for (name, ports), values in groups.items():
            first = re.sub(r"\[\*\]", "[0]", ports.split()[0])
            bars = [bar(entries, mode, first, direction, period_ns) for direction in ("input", "output")]
            cells = [f"{values[key]:.3f}" if key in values else "-"
                     for key in ("input_max", "input_min", "output_max", "output_min")]
            cells += [f"{found[1]:.3f}" if found else "-" for found in bars]
            table.append([mode, name, ports] + cells)

    with open(args.out, "w") as out:
        out.write(f"# riu_slice port budgets against the mean clock arrival at its registers, written by "
                  f"scripts/slice_budgets.py from {args.sdc} and {args.config}\n")
        out.write("\t".join(header) + "\n")
        for row in table:
            out.write("\t".join(row) + "\n")
    print(f"slice_budgets: {len(table)} rows in {args.out}")


if __name__ == "__main__":
    main()
