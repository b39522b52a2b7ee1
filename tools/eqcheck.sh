#!/usr/bin/env bash
# Equivalence of a layout netlist against the RTL, with scan held off
set -euo pipefail

clock=core_clk
reset='rst_n: 0'
reset_cycles=16
scan_enable=scan_en
scan_out=scan_out
budget=600
blackboxes=
registers=free
while [ $# -gt 0 ]; do
  case "$1" in
    --top) top=$2 ;;
    --files) files=$2 ;;
    --parameters) parameters=$2 ;;
    --netlist) netlist=$2 ;;
    --stages) stages=$2 ;;
    --liberty) liberty=$2 ;;
    --work) work=$2 ;;
    --threads) threads=$2 ;;
    --tool) tool=$2 ;;
    --reference-tool) reference_tool=$2 ;;
    --blackbox) blackboxes=$2 ;;
    --registers) registers=$2 ;;
    *) echo "eqcheck.sh: unknown option $1" >&2; exit 2 ;;
  esac
  shift 2
done

here=$(dirname "$(realpath "$0")")
sources=()
for file in $files; do sources+=("$(realpath "$file")"); done
netlist=$(realpath "$netlist")
stages=$(realpath "$stages")

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work"/*
mkdir -p "$work/in"
cd "$work"

# reference, without the scan outputs that the RTL ties low
options=(--top "$top" --remove-port "$scan_out" --threads "$threads" --findings in/ref.findings)
for library in $liberty; do options+=(--lib "$library"); done
for parameter in $parameters; do options+=(-G "$parameter"); done
for box in $blackboxes; do options+=(--blackbox "$box"); done
"$reference_tool" ref "${options[@]}" -o in/ref.v "${sources[@]}" > reference.log 2>&1 \
  || { tail -n 20 reference.log; exit 1; }

# An x in the RTL may take any value in the netlist, as the reference's
# findings then ask for.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' in/ref.findings; then
  golden_x=dont_care
  echo "eqcheck.sh: the RTL leaves values open, golden_x is dont_care:"
  grep -E '^(x|undriven|full_case|parallel_case)\b' in/ref.findings | head -n 10
fi

# netlist copy with the scan outputs turned into plain wires
python3 - "$netlist" in/net.v "$top" "$scan_out" "$registers" <<'PYTHON'
import re
import sys
source, target, top, port, registers = sys.argv[1:]
text = open(source).read()
header = re.search(r"module\s+%s\s*\(([^;]*)\);" % re.escape(top), text)
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"eqcheck.sh: {port} is not a port of {top}")
kept = ", ".join(name for name in ports if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r"\boutput(\s*\[[^\]]+\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, text)
if count != 1:
    sys.exit(f"eqcheck.sh: declaration of {port} not found")
# Flops that drive nothing (spare cells) have no partner in the RTL, and a
# check that pairs registers by name stops at them.
if registers == "paired":
    text, dropped = re.subn(r"^[ \t]*S?DFF\w*\s+\S+\s*\((?:(?!\.QN?\()[^;])*\);\n", "", text, flags=re.M)
    print(f"eqcheck.sh: {dropped} flops without a load left out")
open(target, "w").write(text)
PYTHON
cp -r "$stages" in/stages

quoted=$(for library in $liberty; do printf "'%s', " "$library"; done)
template=$here/eqcheck.job.in
if [ "$registers" = paired ]; then
  template=$here/eqcheck_paired.job.in
fi
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${quoted%, }|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@CLOCK@|$clock|" -e "s|@CONSTANTS@|$scan_enable: 0|" -e "s|@RESET@|$reset|" -e "s|@RESET_CYCLES@|$reset_cycles|" \
    -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
    "$template" > job.yaml

# only exit 0 is a pass; 2 is no answer
status=0
"$tool" --config job.yaml > run.log 2>&1 || status=$?
tail -n 15 run.log
echo "eqcheck.sh: exit $status"
exit $status
