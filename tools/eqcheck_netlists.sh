#!/usr/bin/env bash
# Equivalence of two layout netlists of one level, with scan held off and the level's blocks as black boxes
set -euo pipefail

clock=core_clk
reset='rst_n: 0'
reset_cycles=16
scan_enable=scan_en
budget=900
blackboxes=
box_files=
while [ $# -gt 0 ]; do
  case "$1" in
    --top) top=$2 ;;
    --reference) reference=$2 ;;
    --netlist) netlist=$2 ;;
    --blackbox) blackboxes=$2 ;;
    --box-files) box_files=$2 ;;
    --liberty) liberty=$2 ;;
    --work) work=$2 ;;
    --threads) threads=$2 ;;
    --tool) tool=$2 ;;
    --reference-tool) reference_tool=$2 ;;
    *) echo "eqcheck_netlists.sh: unknown option $1" >&2; exit 2 ;;
  esac
  shift 2
done

reference=$(realpath "$reference")
boxes=()
for file in $box_files; do boxes+=("$(realpath "$file")"); done
netlist=$(realpath "$netlist")

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work"/*
mkdir -p "$work/in"
cd "$work"

options=(--top "$top" --threads "$threads" --findings in/ref.findings)
for library in $liberty; do options+=(--lib "$library"); done
for box in $blackboxes; do options+=(--blackbox "$box"); done
"$reference_tool" ref "${options[@]}" -o in/ref.v "$reference" "${boxes[@]}" > reference.log 2>&1 \
  || { tail -n 20 reference.log; exit 1; }
cp "$netlist" in/net.v

quoted=$(for library in $liberty; do printf "'%s', " "$library"; done)
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['$clock']
constants: {$scan_enable: 0}
reset: {$reset}
reset_cycles: $reset_cycles
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# only exit 0 is a pass; 2 is no answer
status=0
"$tool" --config job.yaml > run.log 2>&1 || status=$?
tail -n 15 run.log
echo "eqcheck_netlists.sh: exit $status"
exit $status
