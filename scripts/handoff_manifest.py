#!/usr/bin/env python3
"""Manifest of the hand-off folder: each file, its sha256 and what it is."""

import argparse
import fnmatch
import hashlib
import sys
from pathlib import Path

# Patterns are matched in order against the path below the hand-off folder; every file must match one.
CONTENTS = [
    ("riu_top/riu_top.gds", "riu_top layout with the four slices merged in"),
    ("riu_top/riu_top.lef", "riu_top abstract: notched outline, signal pins, M1 to M8 blocked, supply straps as M9 pins"),
    ("riu_top/riu_top_SS.lib", "riu_top timing model at SS (0.63 V, 100 C)"),
    ("riu_top/riu_top_TT.lib", "riu_top timing model at TT"),
    ("riu_top/riu_top_FF.lib", "riu_top timing model at FF"),
    ("riu_top/riu_top.v", "riu_top routed netlist, slices as riu_slice instances"),
    ("riu_top/riu_top.def", "riu_top routed DEF"),
    ("riu_top/riu_top.spef", "riu_top parasitics, one extraction corner for SS, TT and FF"),
    ("riu_top/sdc/riu_top.*.*.sdc", "riu_top standalone constraints, one mode and corner, with resolved clock arrival"),
    ("riu_slice/riu_slice.gds", "riu_slice layout"),
    ("riu_slice/riu_slice.lef", "riu_slice abstract"),
    ("riu_slice/riu_slice_*.lib", "riu_slice timing model of one corner"),
    ("riu_slice/riu_slice.v", "riu_slice routed netlist"),
    ("riu_slice/riu_slice_*.spef", "riu_slice parasitics of one corner"),
    ("riu_slice/riu_slice_budgets.tsv", "riu_slice port budgets by mode and interface"),
    ("clock/htree.tcl", "script that builds the top's H-tree from the slices' clock pins"),
    ("flat_timing/inputs.sha256", "layout files that the flat timing was run on"),
    ("flat_timing/*/summary.tsv", "flat timing across both levels, worst slack by kind and boundary"),
    ("flat_timing/*/paths.txt", "flat timing across both levels, worst paths"),
    ("reports/sdc_slack.rst", "worst slack under the standalone SDC against the committed SDC and sign-off"),
    ("reports/check_views.txt", "check of the top's abstract, and of both levels' timing models at every port, against the routed layouts"),
]


def describe(name):
    for pattern, text in CONTENTS:
        if fnmatch.fnmatchcase(name, pattern):
            return text
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--out", default="MANIFEST.tsv", help="name of the manifest inside the folder")
    args = parser.parse_args()

    folder = Path(args.folder)
    files = sorted(path for path in folder.rglob("*") if path.is_file() and path.name != args.out)
    rows = []
    unknown = []
    for path in files:
        name = path.relative_to(folder).as_posix()
        text = describe(name)
        if text is None:
            unknown.append(name)
            continue
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        rows.append(f"{name}\t{digest}\t{text}")
    if unknown:
        sys.exit(f"handoff_manifest: no description for {' '.join(unknown)}")
    missing = [pattern for pattern, _ in CONTENTS if not any(fnmatch.fnmatchcase(path.relative_to(folder).as_posix(), pattern) for path in files)]
    if missing:
        sys.exit(f"handoff_manifest: nothing in {folder} for {' '.join(missing)}")
    (folder / args.out).write_text("file\tsha256\tcontents\n" + "\n".join(rows) + "\n")
    print(f"handoff_manifest: {len(rows)} files in {folder / args.out}")


if __name__ == "__main__":
    main()
