#!/usr/bin/env bash
set -u

out=$1
shift
if [ -z "${XCHECK_SIMULATE:-}" ]; then
  echo "XCHECK FAIL no simulator command in XCHECK_SIMULATE"
  exit 1
fi

rm -rf "$out"
mkdir -p "$out"
printf '%s\n' "$@" > "$out/files.f"

# SIMULATION
# Only the bench's own verdict lines and the exit status are read. A run that ends
# without a pass line, by a crash or the time limit, fails.
status=0
$XCHECK_SIMULATE "$out/files.f" > "$out/sim.log" 2>&1 || status=$?
grep -E '^XCHECK (PASS|FAIL)' "$out/sim.log"
if [ "$status" -ne 0 ] || grep -q '^XCHECK FAIL' "$out/sim.log" || ! grep -q '^XCHECK PASS' "$out/sim.log"; then
  echo "XCHECK FAIL simulation exit $status, see $out/sim.log"
  exit 1
fi
