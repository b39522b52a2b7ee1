#!/usr/bin/env python3
"""Sign-off configuration of a metal-only change: the level's own, with its files and [frozen] replaced."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the level's configuration")
    parser.add_argument("--layout", required=True, help="folder of the level's final files")
    parser.add_argument("--changed", required=True, help="folder of the changed layout's final files")
    parser.add_argument("--start", required=True, help="the layout that the change starts from")
    parser.add_argument("--synth", help="netlist of the patched RTL, for a functional change")
    parser.add_argument("--design", help="the level's design json, for a functional change")
    parser.add_argument("--design-out", help="where the change's design json goes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if bool(args.design) != bool(args.design_out):
        sys.exit("eco_config: --design and --design-out go together")

    text = open(args.config).read()
    lines = text.splitlines()
    out = []
    in_files = in_frozen = False
    replaced = 0
    renamed = set()
    for line in lines:
        header = re.match(r"^\s*\[+([^\]]+)\]+", line)
        if header:
            in_files = header.group(1) == "files"
            in_frozen = header.group(1) == "frozen"
        if in_frozen:
            continue
        if args.design_out and re.match(r"^design\s*=", line):
            line = f'design = "{args.design_out}"'
            renamed.add("design")
        if in_files and args.synth and re.match(r"^synth\s*=", line):
            line = f'synth = "{args.synth}"'
            renamed.add("synth")
        if in_files and re.match(r"^(def|gds|odb)\s*=", line):
            if args.layout + "/" not in line:
                sys.exit(f"eco_config: {line.strip()} is not in {args.layout}")
            line = line.replace(args.layout + "/", args.changed + "/")
            replaced += 1
        out.append(line)
    if replaced < 2:
        sys.exit(f"eco_config: only {replaced} of the layout's files found in {args.config}")
    for key, wanted in [("design", args.design_out), ("synth", args.synth)]:
        if wanted and key not in renamed:
            sys.exit(f"eco_config: no {key} line in {args.config}")
    out += [
        "",
        "# a metal-only change: the cells, their places and fill, the pins and the outline stay",
        "[frozen]",
        f'start = "{args.start}"',
        'keep = ["base_layers", "pins", "outline"]',
        'reason = "spare cells are reconnected by metal alone"',
        "",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))

    # The design's paths are the project's, and name the patched copies where sign-off runs from the change's tree.
    if args.design_out:
        design = json.load(open(args.design))
        with open(args.design_out, "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")


if __name__ == "__main__":
    main()
