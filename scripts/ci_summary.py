"""Summary of the CI checks: one line each, then the pass and fail counts."""

import pathlib
import sys

EXPECTED = [
    "function_top",
    "function_slice",
    "place_slice",
    "equivalence_slice",
    "early_slice",
    "synth_top",
    "early_top",
    "floorplan_check",
    "floorplan_check_bad_input",
    "reset_xcheck",
    "reset_xcheck_bad_input",
    "reset_entry",
    "reset_entry_bad_input",
    "flit_checker",
    "flit_checker_bad_input",
    "target_checks_bad_input",
    "channel_tracks_bad_input",
    "spares_check_placed",
    "spares_check_bad_input",
    "constraint_guard_bad_input",
    "floorplan_check_spare_bad_input",
    "eco_figures_bad_input",
    "check_views_tied_pins",
    "check_views_tied_pins_bad_input",
    "eco_metal_slice",
    "eco_metal_slice_refusals",
]

out = pathlib.Path(sys.argv[1])
passed = 0
failed = 0
for name in EXPECTED:
    status_file = out / f"{name}.status"
    if not status_file.exists():
        print(f"FAIL {name}: did not run")
        failed += 1
        continue
    status, seconds = status_file.read_text().split()
    if status == "0":
        print(f"PASS {name} ({seconds} s)")
        passed += 1
    else:
        print(f"FAIL {name}: exit {status} ({seconds} s), log {out / (name + '.log')}")
        failed += 1

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
