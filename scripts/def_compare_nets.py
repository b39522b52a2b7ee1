#!/usr/bin/env python3
"""Compares the NETS sections of two DEFs net by net and lists the nets whose wiring differs."""

import argparse
import sys
from pathlib import Path

from def_splice import SpliceError, entries, parts, read_lines, section


def nets(path):
    lines = read_lines(path)
    found = entries(lines, section(lines, "NETS", path), path)
    return {name: "".join(lines[first:end]) for name, (first, end) in found.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="DEF before the change")
    parser.add_argument("second", help="DEF after the change")
    parser.add_argument("--allow", help="file with one net name a line that may differ")
    arguments = parser.parse_args()
    try:
        allowed = set(Path(arguments.allow).read_text().split()) if arguments.allow else set()
        first = nets(arguments.first)
        second = nets(arguments.second)
    except (SpliceError, OSError) as error:
        sys.exit(f"def_compare_nets: {error}")

    # Line breaks are layout of the file, not of the wires, so a net whose text differs only there counts as held.
    differ = {}
    identical = 0
    for name in sorted(set(first) | set(second)):
        if name not in second:
            differ[name] = f"only in {arguments.first}"
        elif name not in first:
            differ[name] = f"only in {arguments.second}"
        elif first[name] == second[name]:
            identical += 1
        else:
            old_connections, old_properties, old_wiring = parts(first[name])
            new_connections, new_properties, new_wiring = parts(second[name])
            if old_wiring != new_wiring:
                differ[name] = "wiring differs"
            elif old_connections != new_connections or old_properties != new_properties:
                differ[name] = "connections or properties differ"

    unexpected = 0
    for name, reason in differ.items():
        expected = name in allowed
        unexpected += not expected
        print(f"{'differs' if expected else 'FAIL'}\t{name}\t{reason}")
    print(f"def_compare_nets: {len(set(first) | set(second))} nets, {identical} identical byte for byte, "
          f"{len(differ)} differ, {unexpected} of them not allowed")
    sys.exit(1 if unexpected else 0)


if __name__ == "__main__":
    main()
