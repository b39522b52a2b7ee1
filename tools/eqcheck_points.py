#!/usr/bin/env python3
"""Points where the equivalence checker found two netlists to differ, and the cells it suspects.

Exits 1 unless the check ended NOT-EQUIVALENT with nothing undecided and every suspect cell matches --cells.
"""
import argparse
import fnmatch
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="report.json of the check")
parser.add_argument("--cells", required=True, help="pattern that every suspect cell must match")
parser.add_argument("--out", required=True)
args = parser.parse_args()

report = json.load(open(args.report))
diagnosis = report.get("diagnosis") or {}
problems = []
if report.get("verdict") != "NOT-EQUIVALENT":
    problems.append(f"verdict is {report.get('verdict')}, not NOT-EQUIVALENT")
if diagnosis.get("undecided", 0):
    problems.append(f"{diagnosis['undecided']} points undecided")
found = diagnosis.get("failing_found", 0)
if not found:
    problems.append("no differing point found")
suspects = diagnosis.get("suspects", [])
if not suspects:
    problems.append("no suspect cell named")
for suspect in suspects:
    if not fnmatch.fnmatch(suspect["cell"], args.cells):
        problems.append(f"suspect {suspect['cell']} is outside {args.cells}")

with open(args.out, "w") as handle:
    handle.write(f"verdict\t{report.get('verdict')}\n")
    handle.write(f"differing points\t{found}\n")
    for suspect in suspects:
        handle.write(f"suspect cell\t{suspect['cell']}\t{suspect['type']}\t{suspect['net']}\n")
    for point in diagnosis.get("failing", []):
        handle.write(f"differing point\t{point['golden']}\n")
print(open(args.out).read(), end="")
if problems:
    for problem in problems:
        print(f"eqcheck_points: {problem}")
    sys.exit(1)
