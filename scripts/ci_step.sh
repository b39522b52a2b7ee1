#!/usr/bin/env bash
# Run one CI check, keep its log, and record its exit status
out=$1
name=$2
shift 2
mkdir -p "$out"
start=$(date +%s)
# The checks run side by side under make -j, but each step is a serial
# build of its own: a jobserver handed down would let the flow run its
# stages at once.
env -u MAKEFLAGS -u MFLAGS "$@" > "$out/$name.log" 2>&1
status=$?
echo "$status $(( $(date +%s) - start ))" > "$out/$name.status"
tail -n 5 "$out/$name.log" | sed "s/^/[$name] /"
exit 0
