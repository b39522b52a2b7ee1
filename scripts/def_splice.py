#!/usr/bin/env python3
"""Puts the routed wiring of a few nets into a patched DEF and leaves every other byte as it was."""

import argparse
import re
import sys
from pathlib import Path

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class SpliceError(Exception):
    pass


def read_lines(path):
    with open(path, newline="") as channel:
        return channel.read().splitlines(keepends=True)


def find_line(lines, pattern, start=0, path=""):
    for index in range(start, len(lines)):
        if re.match(pattern, lines[index]):
            return index
    raise SpliceError(f"{path}: no line matches '{pattern}'")


def section(lines, name, path, required=True):
    """(first, end) line indices of the entries of a section, or None."""
    try:
        head = find_line(lines, rf"{name}\s+\d+\s*;", 0, path)
    except SpliceError:
        if required:
            raise
        return None
    tail = find_line(lines, rf"END\s+{name}\b", head, path)
    return head + 1, tail


def entries(lines, bounds, path):
    """{name: (first, end)} of the '- NAME ... ;' entries within bounds."""
    found = {}
    first, end = bounds
    starts = [index for index in range(first, end) if re.match(r"\s*-\s", lines[index])]
    if starts and any(line.strip() for line in lines[first:starts[0]]):
        raise SpliceError(f"{path}:{first + 1}: text before the first entry")
    for start, stop in zip(starts, starts[1:] + [end]):
        name = lines[start].split()[1]
        text = "".join(lines[start:stop]).rstrip()
        if not text.endswith(";"):
            raise SpliceError(f"{path}:{start + 1}: entry {name} does not end with ';'")
        if name in found:
            raise SpliceError(f"{path}:{start + 1}: {name} appears twice")
        found[name] = (start, stop)
    return found


def tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def parts(text):
    """Connections, other properties and wiring statements of a NETS entry, as token lists."""
    words = tokens(text.strip().rstrip(";"))[2:]
    groups = [[]]
    depth = 0
    for word in words:
        depth += {"(": 1, ")": -1}.get(word, 0)
        if word == "+" and depth == 0:
            groups.append([])
        groups[-1].append(word)
    connections = sorted(" ".join(groups[0]).split(") ("))
    wiring = [group for group in groups[1:] if not WIRING.isdisjoint(group[1:2])]
    properties = [group for group in groups[1:] if WIRING.isdisjoint(group[1:2])]
    return connections, properties, wiring


def header(lines, keyword, path):
    return lines[find_line(lines, rf"{keyword}\b", 0, path)].split()


def splice(patched_path, routed_path, names):
    patched = read_lines(patched_path)
    routed = read_lines(routed_path)
    for keyword in ("DESIGN", "UNITS"):
        if header(patched, keyword, patched_path) != header(routed, keyword, routed_path):
            raise SpliceError(f"{keyword} differs between {patched_path} and {routed_path}")

    # nets
    patched_nets = entries(patched, section(patched, "NETS", patched_path), patched_path)
    routed_nets = entries(routed, section(routed, "NETS", routed_path), routed_path)
    replacements = []
    used = set()
    for name in names:
        for nets, path in ((patched_nets, patched_path), (routed_nets, routed_path)):
            if name not in nets:
                raise SpliceError(f"{path}: net {name} is not in NETS")
        old = "".join(patched[slice(*patched_nets[name])])
        new = "".join(routed[slice(*routed_nets[name])])
        old_connections, old_properties, _ = parts(old)
        new_connections, new_properties, wiring = parts(new)
        if old_connections != new_connections:
            raise SpliceError(f"net {name} connects other pins in {routed_path}")
        if old_properties != new_properties:
            raise SpliceError(f"net {name} has other properties in {routed_path}")
        if not wiring:
            raise SpliceError(f"{routed_path}: net {name} has no wiring")
        used.update(word for group in wiring for word in group)
        replacements.append((patched_nets[name], routed[slice(*routed_nets[name])]))

    # Vias that the routed wiring names and the patched DEF lacks. Vias from the LEF are in neither VIAS section.
    routed_vias_bounds = section(routed, "VIAS", routed_path, required=False)
    routed_vias = entries(routed, routed_vias_bounds, routed_path) if routed_vias_bounds else {}
    patched_vias_bounds = section(patched, "VIAS", patched_path, required=False)
    patched_vias = entries(patched, patched_vias_bounds, patched_path) if patched_vias_bounds else {}
    added = []
    for via in sorted(used & set(routed_vias)):
        text = routed[slice(*routed_vias[via])]
        if via in patched_vias:
            if tokens("".join(patched[slice(*patched_vias[via])])) != tokens("".join(text)):
                raise SpliceError(f"via {via} differs between {patched_path} and {routed_path}")
        else:
            added.extend(text)
            print(f"def_splice: via {via} added")

    # edits
    edits = list(replacements)
    if added:
        count = sum(1 for line in added if re.match(r"\s*-\s", line))
        if patched_vias_bounds:
            first, end = patched_vias_bounds
            count += len(patched_vias)
            edits.append(((first - 1, first), [re.sub(r"\d+", str(count), patched[first - 1], count=1)]))
            edits.append(((end, end), added))
        else:
            at = find_line(patched, r"(STYLES|NONDEFAULTRULES|REGIONS|COMPONENTMASKSHIFT|COMPONENTS)\b", 0,
                           patched_path)
            newline = "\r\n" if patched[0].endswith("\r\n") else "\n"
            edits.append(((at, at), [f"VIAS {count} ;{newline}", *added, f"END VIAS{newline}"]))
    # From the end, so that the line numbers of earlier edits stay valid
    for (first, end), text in sorted(edits, key=lambda edit: edit[0], reverse=True):
        patched[first:end] = text
    return "".join(patched)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF with every cell in place and the nets to route bare")
    parser.add_argument("--routed", required=True, help="DEF written by scripts/route_held.tcl")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True, help="spliced DEF")
    arguments = parser.parse_args()
    try:
        names = list(dict.fromkeys(Path(arguments.nets).read_text().split()))
        if not names:
            raise SpliceError(f"{arguments.nets} lists no net")
        text = splice(arguments.patched, arguments.routed, names)
    except (SpliceError, OSError) as error:
        sys.exit(f"def_splice: {error}")
    with open(arguments.out, "w", newline="") as channel:
        channel.write(text)
    print(f"def_splice: {len(names)} nets spliced into {arguments.out}")


if __name__ == "__main__":
    main()
