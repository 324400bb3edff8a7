#!/usr/bin/env bash
set -u

out=$1
netlist=$2
scandef=$3
cell_models=$4
shift 4
if [ -z "${SCAN_SIMULATE:-}" ]; then
  echo "SCAN FAIL no simulator command in SCAN_SIMULATE"
  exit 1
fi

rm -rf "$out"
mkdir -p "$out"
here=$(dirname "$0")

# BENCH
if ! python3 "$here/make_bench.py" --netlist "$netlist" --scandef "$scandef" --cell-models "$cell_models" \
    --sram-models "$@" --bench "$here/scan_shift_tb.sv" --out "$out"; then
  echo "SCAN FAIL bench could not be prepared"
  exit 1
fi

# SIMULATION
# The simulation decides. A chain that the netlist walk could not follow is reported
# and fails the check as well.
status=0
$SCAN_SIMULATE "$out/files.f" > "$out/sim.log" 2>&1 || status=$?
grep -E '^SCAN (CHAIN|PASS|FAIL)' "$out/sim.log" | head -40
failed=0
if [ "$status" -ne 0 ] || grep -q '^SCAN FAIL' "$out/sim.log" || ! grep -q '^SCAN PASS' "$out/sim.log"; then
  echo "SCAN FAIL simulation exit $status, see $out/sim.log"
  failed=1
fi
if [ -s "$out/trace.txt" ]; then
  echo "SCAN FAIL $(wc -l < "$out/trace.txt") chain links not found in the netlist"
  failed=1
fi
exit $failed
