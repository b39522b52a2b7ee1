#!/usr/bin/env python3
"""Compare the routed top's slack under the written standalone SDC with the committed SDC and with sign-off."""

import argparse
import csv
import json
import sys
from pathlib import Path

# Both SDCs are timed on the same layout and parasitics, so register and input paths must agree to the printed
# digit. An output path loses the clock-reconvergence credit that a reference pin earns, so there the written
# file may read less slack, never more.
SAME_NS = 0.0005
KEYS = ("setup", "hold", "setup_inputs", "hold_inputs", "setup_outputs", "hold_outputs")


def read(path):
    with open(path) as lines:
        rows = list(csv.DictReader(lines, delimiter="\t"))
    if len(rows) != 1:
        sys.exit(f"sdc_slack_table: {path} holds {len(rows)} rows, expected one")
    return rows[0]


def number(text):
    return None if text in ("none", "", None) else float(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slack", required=True, help="folder of MODE.CORNER.committed.tsv and .written.tsv")
    parser.add_argument("--report", required=True, help="sign-off report.json of riu_top")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    failures = []
    report = Path(args.report)
    figures = json.loads(report.read_text()).get("figures", {}) if report.is_file() else {}
    if not figures:
        failures.append(f"no sign-off figures in {args.report}")
    for mode in args.modes:
        for corner in args.corners:
            committed_path = Path(args.slack) / f"{mode}.{corner}.committed.tsv"
            written_path = Path(args.slack) / f"{mode}.{corner}.written.tsv"
            if not committed_path.is_file() or not written_path.is_file():
                failures.append(f"{mode} {corner}: no slack from {committed_path.name} or {written_path.name}")
                continue
            committed, written = read(committed_path), read(written_path)
            for key in KEYS:
                ours, theirs = number(written[key]), number(committed[key])
                if ours is None or theirs is None:
                    failures.append(f"{mode} {corner} {key}: no paths")
                    continue
                # The worst path of all may itself be an output path, under either file: an output path that
                # loses its reconvergence credit in the written file can become the worst of all there.
                outputs = number(committed.get(f"{key.split('_')[0]}_outputs"))
                written_outputs = number(written.get(f"{key.split('_')[0]}_outputs"))
                on_output = key.endswith("_outputs") or (key in ("setup", "hold") and (
                    (outputs is not None and theirs >= outputs - SAME_NS)
                    or (written_outputs is not None and ours >= written_outputs - SAME_NS)))
                allowed = ours <= theirs + SAME_NS if on_output else abs(ours - theirs) <= SAME_NS
                if not allowed:
                    failures.append(f"{mode} {corner} {key}: written {ours:.4f} ns against committed {theirs:.4f} ns")
            signoff = [figures.get(f"{check}_slack_{mode}_{corner}_ns") for check in ("setup", "hold")]
            if figures and None in signoff:
                failures.append(f"{mode} {corner}: sign-off report has no slack figure")
            cells = [mode, corner]
            for check, figure in zip(("setup", "hold"), signoff):
                ours = number(written[check])
                cells += [f"{figure:.4f}" if figure is not None else "-", committed[check], written[check],
                          f"{(ours - figure) * 1000:+.1f}" if figure is not None and ours is not None else "-"]
            cells += [committed["setup_outputs"], written["setup_outputs"], committed["hold_outputs"], written["hold_outputs"]]
            rows.append(cells)

    header = ["mode", "corner",
              "setup sign-off", "setup committed", "setup written", "written - sign-off (ps)",
              "hold sign-off", "hold committed", "hold written", "written - sign-off (ps)",
              "outputs setup committed", "outputs setup written", "outputs hold committed", "outputs hold written"]
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    with open(args.out, "w") as out:
        out.write(f"Worst slack in ns of the routed top. Sign-off figures from {args.report}; committed and written\n"
                  f"from scripts/top_sdc.tcl on the final SPEF, one session a mode and corner.\n\n")
        out.write(rule + "\n")
        out.write("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip() + "\n")
        out.write(rule + "\n")
        for row in rows:
            out.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
        out.write(rule + "\n")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"sdc_slack_table: {len(rows)} rows in {args.out}, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
