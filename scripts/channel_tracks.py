#!/usr/bin/env python3
"""Horizontal track use across the spine channel, from the global route's gcell usage."""

import argparse
import sys
from pathlib import Path

LAYERS = ("M2", "M4", "M6")
STAGES = ("first", "repaired")
STAGE_NAMES = {"first": "first route", "repaired": "after repair"}


class InputError(Exception):
    pass


def read_tracks(path):
    """{(stage, layer): {column: (x_um, capacity, usage)}} from the flow's grt_channel_tracks.tsv."""
    columns = {}
    text = Path(path).read_text()
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 6:
            raise InputError(f"{path}:{number}: expected 6 fields, found {len(fields)}")
        stage, layer, column, x, capacity, usage = fields
        if stage not in STAGES or layer not in LAYERS:
            raise InputError(f"{path}:{number}: unknown stage or layer '{stage} {layer}'")
        try:
            values = (float(x), float(capacity), float(usage))
            column = int(column)
        except ValueError:
            raise InputError(f"{path}:{number}: cannot parse '{line}'")
        if values[1] <= 0 or values[2] < 0:
            raise InputError(f"{path}:{number}: capacity {values[1]:g} and usage {values[2]:g} are not a measure")
        key = (stage, layer)
        if column in columns.setdefault(key, {}):
            raise InputError(f"{path}:{number}: column {column} of {stage} {layer} given twice")
        columns[key][column] = values
    missing = [f"{stage} {layer}" for stage in STAGES for layer in LAYERS if (stage, layer) not in columns]
    if missing:
        raise InputError(f"{path}: no columns for {', '.join(missing)}")
    counts = {len(found) for found in columns.values()}
    if len(counts) != 1:
        raise InputError(f"{path}: the stages and layers cover different columns")
    return columns


def used(values):
    _, capacity, usage = values
    return 100.0 * usage / capacity


def table(runs, band):
    """An RST table: the most used column of each band of x, by run, stage and layer."""
    header = ["x (um)"] + [f"{name} {STAGE_NAMES[stage]} {layer}" for name, _ in runs for stage in STAGES
                           for layer in LAYERS]
    widest = max(x for _, columns in runs for found in columns.values() for x, _, _ in found.values())
    rows = []
    start = 0.0
    while start <= widest:
        row = [f"{start:.0f} to {start + band:.0f}"]
        for _, columns in runs:
            for stage in STAGES:
                for layer in LAYERS:
                    inside = [used(v) for v in columns[(stage, layer)].values() if start <= v[0] < start + band]
                    row.append(f"{max(inside):.0f}%" if inside else "-")
        rows.append(row)
        start += band
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", metavar="NAME=TSV", help="a run's name and its grt_channel_tracks.tsv")
    parser.add_argument("--band", type=float, default=20.0, help="width of a table row in x, um")
    parser.add_argument("--limit", type=float, help="fail when a column of the last run is used above this, %%")
    args = parser.parse_args()

    try:
        runs = []
        for run in args.runs:
            name, separator, path = run.partition("=")
            if not separator or not name:
                raise InputError(f"'{run}' is not NAME=TSV")
            runs.append((name, read_tracks(path)))
    except (InputError, OSError) as error:
        print(f"FAIL channel_tracks: {error}")
        return 1

    print(table(runs, args.band))
    print()
    ok = True
    for name, columns in runs:
        for stage in STAGES:
            for layer in LAYERS:
                found = columns[(stage, layer)]
                column = max(found, key=lambda c: used(found[c]))
                over = sum(1 for values in found.values() if args.limit is not None and used(values) > args.limit)
                print(f"{name} {STAGE_NAMES[stage]} {layer}: most used column at x = {found[column][0]:.2f} um, "
                      f"{used(found[column]):.1f}% ({found[column][2]:g} of {found[column][1]:g} tracks)"
                      + (f", {over} of {len(found)} columns over {args.limit:g}%" if args.limit is not None else ""))
                if name == runs[-1][0] and over:
                    ok = False
    if args.limit is not None:
        print(f"{'PASS' if ok else 'FAIL'} channel_tracks: {runs[-1][0]} at most {args.limit:g}% in every column")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
