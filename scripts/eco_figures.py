#!/usr/bin/env python3
"""Figures of a metal-only change's sign-off run: what it changed, and that the run's checks passed."""

import argparse
import json
import sys

FIGURES = ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted",
           "setup_slack_ns", "hold_slack_ns"]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report", help="the run's report.json")
parser.add_argument("--checks", default="frozen,equiv,rtl,slack", help="checks that the run was asked for")
args = parser.parse_args()

report = json.load(open(args.report))
figures = report.get("figures", {})
problems = []
for check in args.checks.split(","):
    status = report.get("checks", {}).get(check, {}).get("status", "not run")
    print(f"{check}\t{status}")
    if status != "pass":
        problems.append(f"{check} {status}")
for figure in FIGURES:
    if figure not in figures:
        problems.append(f"no figure {figure}")
        continue
    print(f"{figure}\t{figures[figure]}")
for figure in ["cells_added", "cells_removed", "cells_resized", "cells_moved"]:
    if figures.get(figure, 0) != 0:
        problems.append(f"{figure} is {figures[figure]}")
if problems:
    sys.exit("eco_figures: " + ", ".join(problems))
