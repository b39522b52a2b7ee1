#!/usr/bin/env python3
"""Copy the RTL with the reset of one flop taken out, for the reset check's bad input."""

import argparse
import re
import shutil
import sys
from pathlib import Path


def drop_reset(text, flop):
    """Remove the flop's assignment from every synchronous reset branch; return the text and the count."""
    lines = text.split("\n")
    kept = []
    in_reset = False
    removed = 0
    for line in lines:
        if re.search(r"\bif\s*\(\s*!\s*rst_n\s*\)\s*begin", line):
            in_reset = True
        elif in_reset and re.match(r"\s*end\b", line):
            in_reset = False
        if in_reset and re.match(rf"\s*{re.escape(flop)}\s*<=", line):
            removed += 1
            continue
        kept.append(line)
    return "\n".join(kept), removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--files", nargs="+", required=True, help="RTL files, copied in this order")
    parser.add_argument("--module-file", required=True, help="the file whose flop loses its reset")
    parser.add_argument("--flop", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    target = Path(args.module_file).resolve()
    if target not in [Path(name).resolve() for name in args.files]:
        sys.exit(f"drop_reset: {args.module_file} is not among the files")
    for name in args.files:
        source = Path(name)
        text = source.read_text()
        if source.resolve() == target:
            text, removed = drop_reset(text, args.flop)
            if removed != 1:
                sys.exit(f"drop_reset: {removed} reset assignments of {args.flop} in {name}, not one")
            print(f"drop_reset: {args.flop} in {name} starts without reset")
        (out / source.name).write_text(text)


if __name__ == "__main__":
    main()
