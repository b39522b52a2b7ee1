"""Summary of make signoff: each level's verdict and each own check."""

import json
import pathlib
import sys

LEVELS = ["riu_slice", "riu_top"]
CHECKS = [
    "scan_shift_slice", "scan_shift_top", "reset_xcheck", "reset_entry", "flit_checker", "check_targets", "floorplan_check",
    "channel_tracks", "shift_timing", "spares_check", "eco_metal_slice", "eco_metal_func_slice", "eco_metal_top", "eco_metal_refusals",
]

out = pathlib.Path(sys.argv[1])
passed = 0
failed = 0

for level in LEVELS:
    report = out / level / "report.json"
    if not report.exists():
        print(f"FAIL {level}: no sign-off report")
        failed += 1
        continue
    verdict = json.loads(report.read_text()).get("verdict", "unknown")
    if verdict.upper() == "PASS":
        print(f"PASS {level}: SIGNOFF PASS")
        passed += 1
    else:
        print(f"FAIL {level}: {verdict}")
        failed += 1

for check in CHECKS:
    status_file = out / f"{check}.status"
    if not status_file.exists():
        print(f"FAIL {check}: did not run")
        failed += 1
        continue
    status = status_file.read_text().split()[0]
    if status == "0":
        print(f"PASS {check}")
        passed += 1
    else:
        print(f"FAIL {check}: exit {status}, log {out / (check + '.log')}")
        failed += 1

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
